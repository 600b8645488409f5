=====================================
Tiles taking a later SCALE value
=====================================

The edges run on the full RTL failed on two tiles::

    ERROR 1680.000 ns: tile 8: R 3f800000, the first beat expects 434daf81 or 434daf81
    ERROR 1813.000 ns: tile 9: R 3f800000, the first beat expects 434daf7f or 434daf7f

Cause
=====

The edges case sends thirteen short tiles, each after a SCALE write. At most
eight tiles may be in flight, so the ninth tile's first beat waited in the
input slice of ``bfc_ingress`` for a free tile record. The bench had seen the
beat accepted at ``in_`` and went on to write SCALE for tiles 9 and 10, and
the ingress captured R only when it admitted the beat, two writes later.

Fix
===

Each entry of the input slice keeps the SCALE value in effect when its beat
was accepted, and a tile takes R from its first beat's entry. The interface
now reads: a compressed tile uses the SCALE value in effect when its first
beat is accepted at ``in_``. The edges run passes.

The same run also showed that SCALE must refuse exponents outside 7..252
(found first by the model): R = 2^127 and 2^-123, which the bench used for
its range-edge tiles, let decoded values leave the bound. The bench now uses
the accepted limits and checks the refusals.
