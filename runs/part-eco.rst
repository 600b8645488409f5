=====================================
Partition: timing ECO on the routed R3
=====================================

The partition's ECO stage (``scripts/eco.tcl``, ``make eco-part``) ran
for the first time to its end on R3's routed database, alone on the
machine (8 threads; the earlier attempt was killed for memory beside the
top's detailed route). It repairs setup, then hold with a 15 ps margin,
legalizes only new and resized cells, takes the wires off every net whose
pins changed and routes again with the router bounded to
``ECO_ROUTE_ITERATIONS = 8``.

.. code-block:: text

   ECO: before, setup -251.14 ps TNS -97762.43 ps (slow), hold -15.83 ps TNS -510.10 ps (fast)
   [INFO RSZ-0051] Resized 562 instances: 79 up, 0 up match, 0 down, 483 VT
   [INFO RSZ-0032] Inserted 46 hold buffers.
   ECO: 686 cells added, 467 resized, wires taken off 4619 nets
   ECO: setup WNS -251.14 -> -66.46 ps, TNS -97762.43 -> -29503.39 ps (slow)
   ECO: hold WNS -15.83 -> -27.81 ps, TNS -510.10 -> -83.73 ps (fast)
   ECO: drc violations 15063

The router's first attempt stopped at its third pass on DRT-1231 (a pin
without an access point, ``g_quant[1].u_quant/_2702_/A``). The script
took that net's wires off and routed again from the first pass, so the
second attempt started over. Its passes took 9 to 15 minutes each:

=========  =====  ==========
Attempt    Pass   Violations
=========  =====  ==========
first      0      28,934
first      1      9,801
second     0      38,446
second     1      19,293
second     2      17,945
second     3      16,601
second     4      16,102
second     5      15,857
second     6      15,451
second     7      15,272
second     8      15,063
=========  =====  ==========

Diagnosis
=========

Setup repair works on the extracted parasitics and gains 185 ps, most of
it by swapping cells to a faster threshold flavour (483 of 562 resizes).
The cost is the routing. Every net whose pins changed loses its wires,
and a threshold swap counts as a change, although the flavours share one
footprint and one pin geometry, so 4,619 nets were routed again in a
partition whose global route already overflowed by 666 units. The router
then converged slowly. The restart after DRT-1231 cost most: the first
attempt had 9,801 violations after two passes, and the second, starting
over, ended its bound of eight passes at 15,063, against R3's 676.

Hold got worse at the fast corner (-15.8 to -27.8 ps, on fewer endpoints:
TNS -510 to -84 ps), since new wires on the rerouted nets differ from the
estimates that hold repair used.

The database written by this stage is the partition of record from here
on (``make`` chains ``eco-part`` into ``finish-part``), and its views were
written one corner a session. Its routing is worse than R3's and stands
in signoff/pending with the setup and hold figures above. Not run on it in
this pass: ``signoff run``, LVS and DRC.

Next
====

- Keep the wires of nets whose only change is a threshold swap (same
  location, orientation and pin geometry), so that the router sees only
  the buffers and size changes.
- After DRT-1231, route again from the database as it stands instead of
  from the first pass.
- Give the router more passes, or repair at global route, where the
  partition's congestion (tile buffer 2's and codebook 0's channel
  mouths, runs/part-routed.rst) is the cause to remove first.
