Run route_2: lower placement density, judged at detailed routing's first pass
=============================================================================

Run ``route_1`` left cell area in 20 um bins at 70 to 79% in the west third
and in the band between the table rows, and detailed routing began with
88,669 violations, mostly on M2. This run repeats ``route_1`` from the
scan-replaced database with the global placement density lowered from 0.65
to 0.58 and nothing else changed, in its own build folder, and stops after
the first pass of detailed routing to compare that pass's count (it was
started with ``-droute_end_iter 1``, which also begins a second pass, and
stopped there). The flow's committed setting stays at 0.65.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_1 (0.65)
     - route_2 (0.58)
   * - setup after placement repair, SS (ps)
     - +1.9
     - -0.3
   * - setup after the tree, before repair, SS (ps)
     - -74.8
     - -99.3
   * - hold buffers, all repair passes
     - about 13,100
     - 13,991
   * - setup at global route after repair, SS (ps)
     - +8.1
     - +8.7
   * - hold at global route, SS / FF (ps)
     - +10.2 / -4.2
     - +11.7 / -1.9
   * - global routing overflow
     - 0
     - 0
   * - largest cell area in a 20 um bin
     - 79%
     - 74%
   * - violations after detailed routing's first pass
     - 88,669
     - 77,268

Violations after the first pass, by layer (from the log)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0   1103      0    648      0
   EOL                  0   6020      0   1755      0    901      0    100
   Metal Spacing      165   2450      0   3670      0    803      0    103
   Recheck              9   4034      0   2866      0    913      0    260
   Short                0   8731    398   2934     64   1415     35    360
   eolKeepOut           0  26262      0   5516      0   4793      0    577

The first pass took 50 minutes at 8 threads and 26.8 GB.

Diagnosis
---------

Spreading the cells cut the first pass's violations by 13%, but M2's
end-of-line keep-out count hardly moved (28,185 to 26,262), and it is
still a third of the total. The M2 violations therefore do not come
mainly from local density. Pin access to M2 and the router's settings
for this kit (via-in-pin layers, access layer) are the next things to
read against the violation markers, which the router writes only at its
end, so a short run that ends on its own is needed to see them. The placement density stays
at 0.65 in the flow, since 0.58 gave no decisive gain and cost 2 ps of
setup at placement.
