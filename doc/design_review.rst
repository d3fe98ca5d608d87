Design review
=============

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it. A second round of cases was worked
through the plan later. Each case below held for the plan as first
written. The specification (the Specification of rct_slice and the Interface of rct_slice) carries the
fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A divider register, a buffer and the test multiplexer ahead of the
       divided trees put ``clk_half`` at about 413 ps against the 420 ps
       limit, and left the core tree a 17 ps window for its own 350 ps
       limit and the 80 ps cross-domain skew.
     - serious
     - The divided clocks are gated branches of the core tree: one kit ICG
       per sink group, enabled from the phase counter, with generated
       clocks on the ICG outputs (``-edges {1 2 5}`` and ``{1 2 9}``).
     - skew and insertion script on the routed database at SS and FF
       (not built yet)
   * - R2
     - Tower A (40) beside tower B (6): both formed the pair sum 46 and one
       electron became two candidates.
     - serious
     - A pair sum counts only with neighbors that the tower is at least
       equal to. Superseded by C1.
     - testbench run ``border``
   * - R3
     - ``rst_n`` falling while ``clk_quarter`` was high stopped the divided
       clocks, and the result and border ports held a valid first word
       through the reset.
     - serious
     - The output ports are gated by their domain's asynchronously
       asserted reset after the port registers. The clock gates of the
       crossbar map, the only gated registers with a reset value, are open
       in reset.
     - testbench run ``reset`` (every output in every reset cycle) and the
       four-state simulation
   * - R4
     - A strobe at count 14 held the counter 15 cycles, damaged three
       crossings and flagged one. The first strobe after reset moved the
       phase unflagged, and a lone stray strobe caused two holds.
     - serious
     - Each crossing carries an error bit to its result words, a
       realignment sets it on every crossing inside the block, a
       realignment needs two agreeing strobes 28 cycles apart, and after
       reset nothing is accepted before the first strobe has set the
       phase.
     - testbench run ``strobe`` (stray and moved strobe, error bit of each
       crossing in flight)
   * - R5
     - The kit's macro model wipes the array on an unknown address with
       ``ce_in`` high and ORs writes into the old word, so the first read
       window after reset made every table unknown and rewrites could not
       clear bits.
     - serious
     - ``ce_in`` only for reads of accepted crossings and for writes, never
       with an unknown address. The project's own macro model overwrites,
       and is named in the sign-off configuration. Table entries are
       defined only after a write.
     - testbench run ``config`` (rewrites of one entry) and gate-level runs
       from random starts
   * - R6
     - One flipped control/data bit in a data frame left the code clean,
       so two towers reached the configuration decoder as packet data.
     - serious
     - Packets are four consecutive control frames of one link with a
       start code, a length and a CRC-8. A failing packet and a lone
       control frame are dropped and counted, and the frame's towers are
       zero.
     - testbench run ``errors``
   * - R7
     - Two single-port rank tables read 8 times each made the rank step 9
       cycles, and result words cannot leave on odd cycles, so the planned
       latency grew from 53 to 58 cycles at N = 8 and 66 at N = 4.
     - moderate
     - Sweep order 1, 2, 3, 0, 4, 5, 6, 7, southern rank reads during the
       northern sweep, result launches at fixed counter phases: 48 cycles
       at N = 8 and 56 at N = 4.
     - latency figure of every testbench run
   * - R8
     - A skew-4 run has no zero-skew link, so a testbench that measured
       from the last word seen read a different latency on a correct
       design.
     - moderate
     - The latency origin is a fixed counter phase: the half edge that
       samples word 12 of a zero-skew link.
     - testbench runs ``skew0``, ``skew4`` and ``skewmix``
   * - R9
     - A best-two keeper that replaced only on a larger sum kept two row-2
       towers of 30 and dropped the row-0 tower of 30 that the tie rule
       wants, because row 0 is swept last.
     - moderate
     - Keeper and sort compare one key, ``{value, inverted region,
       inverted tower index}``.
     - testbench run ``border`` (equal sums in rows 0 and 2)
   * - R10
     - A marker at 5 words of skew read the previous crossing's word 12
       from the deskew buffer and passed stale towers uncounted.
     - moderate
     - Each receiver checks that its marker is in slots 0 to 4, and
       otherwise zeroes its towers, counts a marker error and sets the
       crossing's error bit.
     - testbench run ``errors`` (skew 5 and a lost marker)
   * - R11
     - With 2 um row halos an 8 um channel between macros leaves 4 um
       rows, and the stock 5.4 um M5 strap pitch misses about one channel
       in three.
     - minor
     - An M5 VDD and VSS pair on each channel's centerline.
     - grid check of the placed database in CI (``signoff --early`` and
       the floorplan check)
   * - R12
     - 230 x 115 um gives 55.7% utilization, about 56.3% with taps.
     - minor
     - The core is sized from the formula, taps included.
     - floorplan check in CI
   * - R13
     - The second grid buffer (about 1,000 cells) served no function,
       because a crossing's last grid read always precedes the next
       crossing's first grid write.
     - minor
     - Single-buffered grid, with the ordering stated as a rule.
     - assertion in the tower grid and the back-to-back ``workload`` run
   * - C1
     - One electron of 30 and 20 in two towers gave two candidates (50 and
       20), because the second tower is at least equal to its empty
       neighbors. A 25/25 split gave two of 50. A second real electron in
       the region was lost.
     - serious
     - A tower is a candidate only when it is a local maximum: greater
       than its north and east neighbors and at least equal to its south
       and west neighbors. The rule holds across slice borders.
     - testbench run ``border`` (30/20 and 25/25 inside a region, across a
       region edge and across both slice borders)
   * - C2
     - The core edge marked by the strobe was not defined, so the
       block's divided clocks could rise one core cycle after the
       sender's, leaving 191 ps of a 1,132 ps input budget while timing
       signed off clean.
     - serious
     - The edge that samples the strobe high is the boundary, on which
       both divided clocks rise. The word, border and result slots are
       given as counts from it.
     - testbench runs (the bench drives and samples on the stated counts)
       and the integration notes
   * - C3
     - A realignment stopped the divided clocks with a valid result word
       on the port, so the global sort on its own clock took it about
       three times.
     - serious
     - The divided clocks keep the old phase to the next quarter edge,
       which launches zero words and rows, then stop until a new-phase
       edge at least one quarter period later.
     - testbench run ``strobe`` (single sampling on the new phase)
   * - C4
     - A configuration write could change the crossing that carried it
       (packet ending in frame 1) or the next one (frame 8), and
       thresholds changed in the middle of a sweep.
     - moderate
     - A write carried by crossing n takes effect from n + 1 whatever its
       frame. Tables and map are written after the crossing's last read,
       and thresholds and status settings through shadows copied after
       the crossing's last use.
     - testbench run ``config``
   * - C5
     - Packets finishing on two links in one half cycle had no defined
       order, and capacity was open, so packets with a good CRC could be
       lost uncounted.
     - moderate
     - Fixed four-frame packets, one record per link per crossing,
       committed in ascending link order; a second packet on one link in
       one crossing is dropped and counted.
     - testbench run ``config``

Changed crossing schedule
-------------------------

Three timing changes after RTL freeze moved registers in the crossbar and
the configuration decoder. Each table's map entry is registered at
t = 35 + k and its selected word at 36 + k, the record bank loads at
t = 48, and each link's record is registered one cycle ahead of its
commit. The schedule was read again against the requirements, the
Specification of rct_slice and the Interface of rct_slice by working the
cases below through the RTL. Where a case was simulated, the RTL before
and after the changes was run on the same stimulus with a probe (outside
the repository) that logs every table, rank and map write, every shadow
change, every table read address and every link record change with its
edge, and the two logs were compared. The plan now carries the fixes
marked below.

**S1** (holds). Crossing n writes the map at t = 51 + l (51 to 60), which
is t = 23 to 32 of crossing n + 1. Crossing n + 1 loads its read row at
34 + k and copies each table's entry at 35 + k (35 to 42), three edges
after the last write, and crossing n's own reads at 35 to 42 come before
its writes. Simulated in all 16 testbench runs, where the map changed only
at t = 51 to 60 and in reset, and the entry registers loaded only at
t = 35 to 42. The plan now states that crossing n + 1 reads the map at
63 to 70, after crossing n's map writes.

**S2** (holds). A link record changes on the half edge after its check
frame has been processed, at t = 24, 28, 30, 34 or 36 of the crossing that
carries it. The first record of crossing n + 1 therefore reaches the
bank's inputs at t = 52, and a load at 48 reads every record of crossing n
and none of crossing n + 1, four edges ahead of that change (the load at
49 had three). Simulated in all 16 runs at skews 0 to 4. With the load
moved to 36 or to 53 every one of the 16 runs fails, so the testbench sees
a load that misses a frame 7 record or takes one of crossing n + 1. The
plan now gives the edges at which the records change.

**S3** (holds). The commit link is decoded at 48 + l, the record is
registered at 49 + l and the write registers load at 50 + l, so the table,
map, threshold, status and rank writes stay on their edges. For the rank
tables the record is registered at 63 + l (65 + l at N = 4). Simulated in
all 16 runs at N = 8, and at N = 4 and N = 16 on copies of the RTL with the
parameter's default changed. Every table and rank write, map change,
shadow change, table read address and link record matched the RTL before
the changes in all 48 comparisons.

**S4** (minor, test added). A realignment sampled at S = 53 falls between link
4's record register (53) and its commit (54). ``records_live`` is cleared
at S and gates the commit after the record register, so links 0 to 3
remain and links 4 to 9 are dropped, as the Interface of rct_slice
requires for writes not committed at S. Simulated with the strobes of the
``config`` run moved so that S fell on every edge from t = 42 to 63 of a
crossing with ten table writes and from 58 to 79 of a crossing with ten
rank writes; in all 42 cases the writes committed at or before S were kept
and the later ones dropped, as before the changes. The only realignment in
the testbench (run ``strobe``) finds no write pending. The run
``realign`` now samples a realignment at t = 53 of a crossing with writes
on ten links: links 0 to 3 (committed at 50 to 53) are kept, links 4 to 9
and the next crossing's writes are dropped, and the reference model
applies the same rule. It passes on the RTL and fails on a copy of the
RTL in which a realignment does not clear ``records_live``, which passes
every other run.

**S5** (holds). ``rst_n`` falling between t = 53 and 54 stops link 4's
commit at 54 although its record was registered at 53, because the write
enables and ``records_live`` are reset and the commit is formed after the
record register. Simulated with ``rst_n`` held low for five cycles from
each edge t = 46 to 62 of a crossing with ten table writes and from each
edge 60 to 76 of a crossing with ten rank writes; in all 34 cases the
result matched the RTL before the changes. The commit record and the map
entry registers have no reset, and their outputs are used only behind
``records_live`` and ``crossing_valid``. The four-state simulation passes
on the changed RTL. Covered by the testbench runs ``reset`` and
``restart``.

**S6** (holds). At N = 4 the rank commit is decoded from phase 7, so link
l's record is registered at 65 + l and loads the rank write registers at
66 + l. The last rank record leaves the bank at 74 and crossing n + 1
reloads the bank at 76, two edges of margin as before. Simulated on a copy
of the RTL with N = 4, where 15 of the 16 runs pass at latency 56. The
``restart`` run fails there in the same way before and after the changes,
on three result words of three crossings; its cases are generated for
N = 8 and its resets cut rank writes that come two cycles later at N = 4.

The cause is in the reference model, which committed the rank writes at
64 + l at every N. The RTL at N = 4 loads the rank write registers at
66 + l, as the Reset section of the Interface of rct_slice requires, so a
reset first seen at t = 65 drops link 0's rank write and one seen at
t = 70 drops those of links 4 and 5, which the model had kept. The three
words are those that read these three entries. The model now takes the
rank commit edge from N, and the generator keeps a second set of cases,
``restart_n4``, for the only run whose cases change with N. The cases at
N = 8 are unchanged, and no case changes at N = 16. Simulated with
Verilator, all 17 runs pass at latency 56 on the N = 4 copy with
``restart_n4`` in place of ``restart``, and at latency 48 on the RTL and
on a copy with N = 16, while ``restart_n4`` fails on the RTL at N = 8 on
the same three words.

**S7** (minor). The 20 new map entry gates take ``scan_en`` as test enable
like the other data-path gates, so they are open in shift, and the commit
record and its window flags are ungated flops. Checked by reading. The
changed RTL elaborates to 311 clock gates, and the flop bits fall from
10,450 to 10,292 (520 one-hot flops out, 168 selected-word, 160 map entry
and 34 commit flops in).

**S8** (holds). The latency is 48 core cycles in every run, constant over
link skews 0 to 4 and within the specification's 68, and the ``workload``
run accepts a crossing every 28 cycles. Simulated in the 12 runs of the
sign-off bench check and in the runs ``sources``, ``restart``, ``markers``,
``readback`` and ``realign``.

**S9** (minor, fixed in the plan). The plan said that the threshold and
status shadows are written at 51 + l. They are written at 50 + l, at the
same edge as the table address registers, and only the map is written at
51 + l. The error predates the changes and is harmless, because the
shadows are copied at 62 and 64.

After this round the map entry register was replaced by a register of
its one-hot decode at the same edge (35 + k), because the binary entry let
synthesis map the and-or as a 160:1 multiplexer tree and the core bank's
wiring grew threefold (run ``route_4``). The edges above are unchanged and
the testbench passes at latency 48 on that RTL; the probe comparison was
not repeated on it, and the figures of S7 are those of the map entry
register.

Not checked in this round: the scan shift simulation and the gate-level
runs of the changed RTL (no netlist of it existed yet), static timing of
the changed paths, equivalence and clock-domain crossings. The cause of
the ``restart`` mismatch at N = 4 was found later and is given under S6.
