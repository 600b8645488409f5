=========================================
CI: the flow's make under a parallel make
=========================================

CI failed after 813 s in the partition's floorplan stage, right after
``2_1_floorplan`` had written its database:

.. code-block:: text

   2_1_floorplan                     68           1048                  N/A
   make[2]: *** [Makefile:61: floorplan-part] Error 2
   make[1]: *** [Makefile:148: ci-flow] Error 1

The same targets had passed when run one at a time. CI starts them with
``make -j3 ci``, and the flow's own Makefile inherits the job server. A
copy of the checkout with an empty ``HOME`` reproduced it with
``make -j3 floorplan-part``, and the full log showed the cause:

.. code-block:: text

   make[1]: *** No rule to make target '.../2_1_floorplan.sdc', needed by '.../2_floorplan.sdc'.  Stop.

Under ``-j`` the flow's Makefile looks for ``2_1_floorplan.sdc``, which is
written as a side effect of the ``2_1_floorplan.odb`` rule and has no rule
of its own. The project's Makefile now calls the flow with ``-j1``. The same
``make -j3 floorplan-part`` then passed in the copy (exit 0, synthesis kept
by its stage hash, floorplan redone).

=========================  ===========================  ==================
Run                        Command                      Result
=========================  ===========================  ==================
CI, commit f53d67c         ``make ci`` (``-j3``)        exit 2, floorplan
copy, before the fix       ``make -j3 floorplan-part``  exit 2, same line
copy, with ``-j1``         ``make -j3 floorplan-part``  exit 0
=========================  ===========================  ==================

The whole CI has not been rerun with the fix at the time of writing.
