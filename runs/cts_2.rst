Run cts_2: the divided-clock gates on their own branch from the root multiplexer
===============================================================================

This trial stopped at the clock tree stage, on the placed database of run
``route_5``, and is judged with the clock report on placement parasitics.
It is the third attempt at the clock trees, after the stock builder with
trim chains (``route_3``) and the capped leaf clusters without trim chains
(``route_4`` and ``route_5``). The script of this trial was not committed,
because it fails more figures than the committed tree.

Cause addressed
---------------

On ``route_5``'s tree the ``half_link`` gate's output arrives at 272.8 ps
at SS: 57.7 ps in the root multiplexer, 125.5 ps in four levels of the gate
tree and 37.6 ps in the gate. The builder then adds 93 delay buffers to
bring the ungated register branch level with the gated ones. The trial
takes the four divided-clock gates off the tree after it is built, drives
them from a BUFx16f of their own beside the root multiplexer, removes the
builder's delay buffers and pads each branch at its head with BUFx12f
chains up to the latest branch's mean. Gate cloning was not tried, since
the constraints define the divided clocks on the four gates' outputs and
clones would carry clk_core to their registers.

Figures
-------

Clock report at the tree stage, SS unless FF (ps). Three versions of the
trial: the gates' buffer at their centroid (a1), with the gates padded to
each other (a2), and the buffer beside the multiplexer with the core
branches padded to the ``half_link`` mean (a3).

.. list-table::
   :header-rows: 1

   * - Figure (target)
     - route_5
     - a1
     - a2
     - a3
   * - clk_core latest / mean (350)
     - 614.0 / 478.8
     - 520.3 / 399.1
     - 520.3 / 399.1
     - 534.8 / 399.8
   * - skew clk_core (80)
     - 198.9
     - 198.9
     - 198.9
     - 198.9
   * - clk_half latest / mean (420)
     - 523.6 / 463.3
     - 525.7 / 455.0
     - 525.9 / 464.4
     - 466.8 / 408.8
   * - skew clk_half (80)
     - 79.2
     - 200.2
     - 88.4
     - 79.3
   * - clk_quarter latest (420)
     - 467.2
     - 332.2
     - 444.6
     - 429.0
   * - clk_core / clk_half at exchanging pairs (80)
     - 51.8
     - 172.5
     - 172.7
     - 117.1
   * - FF clk_core latest (350)
     - 423.8
     - 361.7
     - 361.7
     - 375.1
   * - figures failed
     - 8
     - 13
     - 12
     - 10

Diagnosis
---------

Insertion fell by 79 ps on clk_core and 57 ps on clk_half at SS in a3,
but the pair skew between clk_core and clk_half, which passes on
``route_5``'s tree, failed: ``u_status_block.sample[18]`` (clk_core,
behind the status sample gate) arrives 117 ps ahead of
``u_status_block.marker_errors[2]`` (clk_half). Padding the data-path
gates whose registers exchange data with the divided clocks would be
needed, and was not written. The skew inside clk_core stays at 198.9 ps
in every version, set by the table clock pins (earliest) against
``u_config_decoder.commit_link[1]`` behind a 99 ps leaf (latest), which
this trial does not touch. The ``half_link`` subtree after its gate (about
200 ps of buffers) now sets clk_half.

Not run: hold repair, scan restitching, routing and sign-off on this tree.
