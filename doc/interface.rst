Interface of rct_slice
======================

``rct_slice`` receives one bunch crossing every 28 core cycles on ten tower
links, linearizes the towers through lookup tables, finds electron
candidates over an 8 x 8 tower grid, ranks and sorts them, and sends three
64-bit result words per crossing. This document gives what is seen at the
ports and in the programmable registers, fully enough to verify the block
from. The electron algorithm follows "CMS Calorimeter Level 1 Regional
Trigger Conceptual Design", sections 1.4 and 5.2.

Notation
--------

All times are in core cycles. ``B(n)`` is the crossing boundary of crossing
``n``: the ``clk_core`` rising edge that samples ``crossing_strobe`` high.
``t`` counts core edges from ``B(n)``, so ``t = 28`` is ``B(n+1)``. The
phase counter reads ``t mod 28`` after edge ``t``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - 1
     - in
     -
     - south
     - core clock, 1.0625 GHz (941.176 ps)
   * - ``clk_scan``
     - 1
     - in
     -
     - south
     - scan shift clock, 100 MHz, used only when ``test_mode`` is high
   * - ``rst_n``
     - 1
     - in
     - async
     - south
     - reset, active low, asserted asynchronously
   * - ``crossing_strobe``
     - 1
     - in
     - clk_core
     - west
     - high for one core cycle per crossing; the edge that samples it is the
       crossing boundary
   * - ``link_data[159:0]``
     - 160
     - in
     - clk_half
     - west
     - ten 16-bit links, link ``l`` on bits ``16l+15 : 16l``
   * - ``link_marker[9:0]``
     - 10
     - in
     - clk_half
     - west
     - deserializer marker flag, high with word 0 of a crossing
   * - ``north_in[79:0]``
     - 80
     - in
     - clk_half
     - north
     - row 0 of the slice to the north
   * - ``south_in[79:0]``
     - 80
     - in
     - clk_half
     - south
     - row 7 of the slice to the south
   * - ``north_out[79:0]``
     - 80
     - out
     - clk_half
     - north
     - own row 7, to the slice to the north
   * - ``south_out[79:0]``
     - 80
     - out
     - clk_half
     - south
     - own row 0, to the slice to the south
   * - ``result_data[63:0]``
     - 64
     - out
     - clk_quarter
     - east
     - result word
   * - ``result_valid``
     - 1
     - out
     - clk_quarter
     - east
     - high with each of the three words of a crossing
   * - ``result_first``
     - 1
     - out
     - clk_quarter
     - east
     - high with word 0
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - selects ``clk_scan`` at the clock root, opens the divided-clock gates
       and holds the reset synchronizers inactive
   * - ``scan_en``
     - 1
     - in
     - clk_scan
     - south
     - scan shift enable
   * - ``scan_in[15:0]``
     - 16
     - in
     - clk_scan
     - south
     - scan chain inputs
   * - ``scan_out[15:0]``
     - 16
     - out
     - clk_scan
     - south
     - scan chain outputs (tied low in the RTL, stitched after placement)

In functional mode ``test_mode`` and ``scan_en`` are low.

Clocks
------

``clk_half`` and ``clk_quarter`` are gated copies of ``clk_core``. The
gate of ``clk_half`` passes the core pulses at even ``t`` and the gate of
``clk_quarter`` those at ``t`` divisible by 4, so both rise on every
crossing boundary. Their high time is one core high phase. The chip that
drives the links, the border rows and the global sort uses the same
boundary, so a word launched at a divided edge is captured at the next
edge of the same divided clock on the other side.

After reset the divided clocks are stopped. The first strobe sampled
after the core domain leaves reset sets the phase (``B`` of that strobe),
and the divided clocks start at ``t = 2`` (half) and ``t = 4`` (quarter).

Phase tracking
~~~~~~~~~~~~~~

A strobe sampled at ``t = 0`` of the running phase agrees with the counter
and has no effect. Once the phase is set, a crossing is accepted at every
boundary of the counter, whether or not a strobe arrives. A strobe sampled
at any other phase disagrees and increments the phase error counter. When
two disagreeing strobes are exactly 28 cycles apart, with no other
disagreeing strobe between them, the second one realigns the block.
Agreeing strobes between them do not matter. A lone disagreeing strobe
changes nothing else.

A realignment sampled at edge ``S`` proceeds as follows.

1. ``S`` becomes the boundary of the new phase, so the counter reads 1
   after ``S + 1``.
2. The divided clocks keep the old phase up to and including ``Q``, the
   first old-phase quarter edge at or after ``S + 2``. They are then
   stopped until ``R``, the first new-phase quarter edge at least four
   core cycles after ``Q``, and run in the new phase from ``R`` on. No
   divided-clock period is therefore shorter than nominal.
3. Every divided edge after ``S + 1`` up to ``Q`` launches
   ``result_valid = 0``, ``result_first = 0``, a zero result word and zero
   border rows. A receiver sampling on the new phase sees each valid word
   launched before the realignment once.
4. Every crossing that is inside the block at ``S`` keeps flowing and
   sends its three words with the error bit set. Their contents are not
   defined. The crossing whose boundary is ``S`` is received in part and
   is treated the same way. A crossing whose word 2 is launched at ``S``
   or earlier is not inside the block. Its words carry no error bit and
   its writes stand, including the rank writes that commit after its
   word 2.

   The triples of the crossings inside the block leave in crossing order,
   each word once, before the words of the crossing at ``S + 28``. The
   stop of step 2 can fall between word 0 and words 1 and 2 of one
   crossing. These crossings keep the timing of their own boundaries, so
   a border row of theirs whose slot (``t = 40`` south, ``t = 42`` north)
   falls at or after ``R - 1`` leaves once, on the half edge at the slot
   or one core cycle after it. Its contents are not defined. The crossing
   whose boundary is ``S`` sends no border rows. A link event of these crossings whose words were all sampled
   before ``S`` is counted, and one whose first word is sampled after
   ``S + 1`` is not. An event in between may or may not be counted. Their
   configuration writes not yet committed at ``S`` are dropped. The first
   crossing received wholly in the new phase is the one at ``S + 28``, and
   its results are exact.

Reset
-----

``rst_n`` low asserts the reset of all three domains at once through
their synchronizers. From that moment ``result_data``, ``result_valid``,
``result_first``, ``north_out`` and ``south_out`` are zero, because the
ports are gated by their domain's synchronized reset after the port
registers. The phase counter is held at 0 and the divided clocks are
stopped.

When ``rst_n`` rises, the domains leave reset in this order.

.. list-table::
   :header-rows: 1

   * - Domain
     - Leaves reset
     - Behaviour while a later domain is still in reset
   * - core
     - at the second ``clk_core`` edge after ``rst_n`` rises
     - samples the strobe; accepts no crossing, reads no table and
       commits no configuration write
   * - half
     - at the second ``clk_half`` edge after the first strobe
     - receives link words and border rows, but all belong to the crossing
       of that strobe, which is dropped
   * - quarter
     - at the second ``clk_quarter`` edge after the first strobe
     - no result word is sent before the first accepted crossing's results

Link words sampled before the half domain leaves reset are ignored, as is
a strobe sampled while the core domain is in reset. The crossing whose
boundary is the first strobe is dropped. It sends no border rows and
counts no link event, but a phase error in its 28 cycles is counted. The
first accepted crossing is the next one. An access in the first cycle
after each domain leaves reset is therefore harmless: a strobe in the
first core cycle sets the phase, and link words in the first half cycle
belong to the dropped crossing.

Tables, crossbar map and thresholds keep their contents through a reset,
except for the registers whose reset value is listed below. Table entries
are undefined until written.

A reset also stops the configuration writes of the crossings inside the
block. The writes of crossing ``n`` are committed in ascending link order,
link ``l`` at core edge ``t = 50 + l`` for tables 0 to 19, the map, the
thresholds and the status registers, and at ``t = 64 + l`` for the rank
tables (``66 + l`` at N = 4). A map entry is loaded one edge after its
commit, and a realignment keeps or drops a map write by its commit edge.
A table write takes effect when ``rst_n`` falls after its commit edge, and
it stays in the table through the reset. A write whose commit edge comes
later is dropped, so a reset that falls before ``t = 50`` drops every
write of the crossing. Writes to the map and to the threshold and status
registers end at their reset values either way.

Link frame
----------

Each link sends 14 words per crossing on ``clk_half``: the marker word
(word 0, with ``link_marker`` high), twelve data words and one idle word.
A link with skew ``s`` (0 to 4 words) has word ``w`` sampled at the half
edge ``t = 2(w + s)``. Every link is released from its deskew buffer at
the slot of 4 words' skew, so all links line up after the skew-4 slot.

The twelve data words hold eight 24-bit frames. Words 1 to 12 are joined
into a 192-bit stream with word 1 at the most significant end, and frame
``f`` is the 24 bits starting at stream bit ``24f`` from the top.

.. list-table::
   :header-rows: 1

   * - Frame bits
     - Field
   * - 23
     - control/data bit (1 = control)
   * - 22:18
     - Hamming code ``h[4:0]``
   * - 17:9
     - tower A: bit 17 feature, bits 16:9 compressed Et
   * - 8:0
     - tower B: bit 8 feature, bits 7:0 compressed Et

The code covers the 18 tower bits ``d[17:0]`` (frame bits 17:0). Data bit
``d[j]`` takes the ``j``-th position of a Hamming(23,18) code that is not a
power of two (3, 5, 6, 7, 9, 10, ..., 15, 17, ..., 23), and ``h[i]`` is the
XOR of the data bits whose position has bit ``i`` set. A frame whose code
differs from the one computed is counted as a Hamming error and its two
towers are zero. It is treated as a data frame.

A link whose marker is not seen in slots 0 to 4 of a crossing (half edges
``t = 0`` to ``t = 8``) has all its towers zero for that crossing, is
counted as a marker error, and sets the crossing's error bit. A marker
outside those slots is ignored.

When a link shows a marker in more than one of slots 0 to 4, the first of
them sets its skew and the later ones are ignored. The words after the first
marker are then decoded as words 1 to 12, whatever flags they carry. This
holds as well for a marker on a word of the previous crossing that is
sampled in these slots (its idle word falls in slot ``s - 1`` at skew
``s``), after which the link is decoded at the wrong skew.

Tower sources
~~~~~~~~~~~~~

The 160 towers of a crossing are numbered ``16l + 2f + k``, with link
``l``, frame ``f`` and ``k`` = 0 for tower A, 1 for tower B. A tower is
9 bits: feature bit and 8-bit compressed Et. Towers of control frames,
failed frames and links with a marker error are zero.

Grid and tables
---------------

The tower grid has eta rings ``e`` = 0 to 9 and phi rows ``p`` = 0 to 9.
Rings 1 to 8 and rows 1 to 8 are the slice's own towers (local eta
``e - 1``, local row ``p - 1``). Rings 0 and 9 come from the neighbor eta
rings on links 8 and 9, row 0 is the south neighbor's row 7 and row 9 is
the north neighbor's row 0. North is increasing phi and east is
increasing eta.

Table ``j = 2e + c`` holds ring ``e``, calorimeter ``c`` (0 EM,
1 hadronic). For each crossing, table ``j`` is read for rows 0, 7, 1, 2,
3, 4, 5, 6 (local rows) in that order, at the address given by the
compressed Et of tower source ``map[j][r]`` for row ``r``.

.. list-table:: Linearization table word
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - ``iso``: 7-bit Et for isolation, 0.5 GeV
   * - 16:7
     - ``et``: 10-bit linear Et for the region sums
   * - 17
     - tower overflow
   * - 31:18
     - written as zero, not used

For each tower of the grid, ``em`` is the ``iso`` field of its EM table
word and ``had`` that of its hadronic word. Its hadronic veto is

``hv = (had >= thr_had) and (16 * had > em)``.

The border rows and the grid hold ``em`` and ``hv`` for each tower.

Map
~~~

``map[j][r]`` (``j`` 0 to 19, ``r`` 0 to 7) is an 8-bit tower source
number. A value of 160 or more selects a zero tower. At reset,
``map[j][r] = 16 * link(e) + 2r + c`` with ``link(0) = 8``,
``link(9) = 9`` and ``link(e) = e - 1`` otherwise. In that geometry frame
``f`` of a link carries phi row ``f``, tower A the EM tower and tower B
the hadronic tower.

Border rows
-----------

A border row holds the ten towers of one phi row, ring ``e`` at bits
``8e+7 : 8e`` as ``{em[6:0], hv}``. Own row 0 leaves on ``south_out`` and
own row 7 on ``north_out``. Each is on the port for exactly one half
cycle, and the ports are zero at all other times.

.. list-table:: Border row slots of crossing n
   :header-rows: 1

   * - Port
     - Launched or sampled at half edge
   * - ``south_out`` (own row 0)
     - launched at ``t = 40``
   * - ``north_out`` (own row 7)
     - launched at ``t = 42``
   * - ``north_in`` (north slice's row 0)
     - sampled at ``t = 42``
   * - ``south_in`` (south slice's row 7)
     - sampled at ``t = 44``

All slices use the same boundary, so these slots pair with each other.
Own row 0 is read from its tables at ``t = 38`` and own row 7 at
``t = 39``; each reaches the neighbor's grid at ``t = 43`` and ``t = 45``,
within 6 core cycles of its last table read.

Electron candidates
-------------------

For each own tower with value ``T = em`` and edge neighbors ``N``, ``S``,
``E``, ``W`` (``em`` of the towers north, south, east and west):

- The tower is a local maximum when ``T > N``, ``T > E``, ``T >= S`` and
  ``T >= W``. Every neighbor is then one that the tower is at least equal
  to. A deposit shared by two towers, even with equal values, yields
  exactly one local maximum, also across region and slice borders.
- ``sum = min(127, T + max(N, S, E, W))`` for a local maximum, else 0.
- ``nhv`` is the OR of ``hv`` over the eight neighbors.
- A corner group is the five neighbors on the two sides that meet at that
  corner (for the north-east corner: NW, N, NE, E and SE). ``quiet`` is
  true when, in at least one of the four groups, every ``em`` is below
  ``thr_quiet``.
- A tower with ``sum > 0`` and its own ``hv`` low is a candidate. It is
  isolated when ``nhv`` is low and ``quiet`` is true, otherwise
  non-isolated.

Regions are 4 x 4 towers: region ``q = 2 * (row >= 4) + (eta >= 4)`` in
local coordinates, and the tower index in the region is
``4 * (row mod 4) + (eta mod 4)``. The region's fine-grain bit ``fg`` is
the OR of the feature bits of its 16 EM towers.

Each region keeps its two best candidates of each class by the key
``{sum, inverted tower index}``, so a tie goes to the lower tower index
whatever the order of evaluation. A missing candidate is a null entry.

Rank and sort
~~~~~~~~~~~~~

The isolated rank table (table 20) and the non-isolated rank table
(table 21) are read at address ``{fg, sum[6:0]}`` and give a 6-bit rank in
word bits 5:0. A candidate entry is ``{rank[5:0], region[1:0],
index[3:0]}``. An entry whose rank is 0, and every null entry, is reported
as zero.

The eight entries of each class are sorted by the key ``{rank, inverted
region, inverted index}``, highest first, and the first four are sent.
Equal ranks therefore go to the lower region and then the lower tower
index. Zero entries sort last.

Region sums
~~~~~~~~~~~

For region ``q``, ``et`` is the sum of the ``et`` fields of the EM and
hadronic words of its 16 towers (32 words). ``tov`` is set when any of
these words has its tower overflow bit set, and ``aov`` when the sum
exceeds 1023. When either is set, ``et`` is sent as ``0x3FF``. The field
is ``{aov, tov, et[9:0]}``.

Result words
------------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 47:0
     - isolated entries 0 to 3, entry ``i`` at ``12i+11 : 12i``
   * - 0
     - 63:48
     - status bits 15:0
   * - 1
     - 47:0
     - non-isolated entries 0 to 3
   * - 1
     - 63:48
     - status bits 31:16
   * - 2
     - 47:0
     - region fields 0 to 3, region ``q`` at ``12q+11 : 12q``
   * - 2
     - 48
     - crossing error bit
   * - 2
     - 63:49
     - zero

The three words of crossing ``n`` are launched on the quarter edges
``t = 64, 68, 72`` at N = 8 (and N = 16), and ``t = 72, 76, 80`` at
N = 4, with ``result_valid`` high and ``result_first`` high on word 0.
The ports are zero between crossings. Latency counts from the half edge
that samples word 12 of a zero-skew link (``t = 24``) to the launch of
word 2, so it is 48 core cycles at N = 8 and 56 at N = 4, whatever the
link skews.

The crossing error bit is set when a link of the crossing had a marker
error, or when a realignment happened while the crossing was inside the
block.

Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - ``status_select``
     - Status bits 31:16
     - Status bits 15:0
   * - 0
     - marker errors
     - Hamming errors
   * - 1
     - phase errors
     - packet errors
   * - 2
     - bits 31:18 zero, bits 17:16 of the table word
     - bits 15:0 of the word of table ``readback_table`` at
       ``readback_address``
   * - 3
     - zero
     - zero

The four error counters are 16 bits, start at zero after reset, and stop
at ``0xFFFF``. The status in crossing ``n``'s words shows the counters
with every event of crossings up to and including ``n``. A phase error
belongs to the crossing in whose 28 cycles its strobe is sampled. A link
with a marker error decodes no frames, so it adds no Hamming or packet
errors. With select 2 the status shows the table word as it will be read
by crossing ``n + 1``. Read-back covers tables 0 to 19. Every other value
of ``readback_table`` (20 to 31, the rank tables among them) reads back as
zero.

Configuration packets
---------------------

Control frames carry configuration packets. A packet is exactly four
consecutive control frames of one link within one crossing. ``P`` is a
frame's 18 payload bits (frame bits 17:0).

.. list-table::
   :header-rows: 1

   * - Frame
     - Payload
   * - header
     - ``P[17:12] = 6'b101101`` start code, ``P[11:10] = 2`` length (data
       frames), ``P[9:0]`` ignored
   * - address
     - ``P[17:13]`` target, ``P[12:5]`` address, ``P[4:0]`` ignored
   * - data
     - ``P[17:0]`` data
   * - check
     - ``P[17:10]`` CRC-8 of the header, address and data payloads
       (54 bits, header bit 17 first), polynomial ``x^8 + x^2 + x + 1``,
       initial value 0, no reflection and no final XOR; ``P[9:0]`` ignored

The decoder of each link follows the frames of a crossing in order. Each
of these events drops what was collected, counts one packet error and
returns the decoder to idle:

- a control frame in idle without the start code and length 2
- a data frame, or a failed frame, after the header, address or data
  frame
- the end of the crossing after the header, address or data frame
- a check frame whose CRC is wrong
- a valid packet with a target or address not in the table below
- a valid packet after a packet that was applied on the same link in the
  same crossing

A packet counted as an error does not use the link's one packet of the
crossing.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Address
     - Write
   * - 0 to 19
     - 0 to 255
     - linearization table ``j``, word ``{14'b0, data}``
   * - 20, 21
     - 0 to 255
     - isolated and non-isolated rank tables, word ``{14'b0, data}``
   * - 22
     - ``8j + r``, 0 to 159
     - ``map[j][r] = data[7:0]``
   * - 23
     - 0
     - ``thr_had = data[6:0]`` (reset 2)
   * - 23
     - 1
     - ``thr_quiet = data[6:0]`` (reset 4)
   * - 24
     - 0
     - ``status_select = data[1:0]`` (reset 0)
   * - 24
     - 1
     - ``readback_table = data[4:0]`` (reset 0)
   * - 24
     - 2
     - ``readback_address = data[7:0]`` (reset 0)

A write carried by crossing ``n`` (whose check frame is in crossing ``n``)
takes effect for crossing ``n + 1`` and later, whatever the frame it ends
in and whatever the target, unless a reset cuts it (see Reset). Writes of
one crossing are applied in ascending link order, so when two links write
the same entry in the same crossing, the higher link's value remains.
Each link can carry one packet per crossing, so up to ten writes per
crossing are accepted. Packets of crossings that are not accepted are
ignored.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - configuration write and table read of one table
     - writes use the cycles in which the table is not read; crossing
       ``n`` reads the table as written by crossings up to ``n - 1``
   * - two links write one entry in one crossing
     - the higher link's data remains
   * - map or threshold write during a crossing's use of it
     - the crossing uses the old value for all its towers; the new value
       applies from the next crossing
   * - two packets on one link in one crossing
     - the first that is applied is the link's one packet of the
       crossing, and a later one is counted and dropped. A packet counted
       as an error does not use it.
   * - reset and the writes of a crossing inside the block
     - writes committed before ``rst_n`` falls remain, the others are
       dropped (see Reset)
   * - equal ranks in the sort, or equal sums in a region
     - lower region first, then lower tower index
   * - crossing ``n``'s grid reads and crossing ``n + 1``'s grid writes
     - the last grid read of ``n`` comes before the first grid write of
       ``n + 1`` at every allowed N, so one grid buffer serves
