Trial synthesis
===============

The first synthesis of the complete RTL (commit 20229cc) at the slow corner (``slow_1p08V_125C``) on the approved
cell list, with the functional constraints and every register a scan flop. All four values of ``ZONES`` were built
from that commit. Two earlier, uncommitted states of the RTL, before the field writer's FIFO was reduced, gave
259,077 and 262,852 cells at 24 zones (rows ``synth-z24`` and ``synth-z24-2`` of the run table).

Commands
--------

.. code-block:: sh

   make cells check-cells-offlist
   make synth                                   # ZONES=24, 8 threads
   make synth ZONES=4 SYNTH_DIR=build/synth/z4  # likewise 8 and 32
   make equiv check-cells
   signoff run signoff/ivtc.toml --early build/synth/ivtc.v --out build/signoff-early-flow

Size
----

Cells count every instance of the netlist after the scan flops were swapped in, and the twelve macros. Logic
cells leave out buffers, delay cells and ties. The area is that of the cells and the macros, without any layout.

===== ======= =========== ======= ========= =========== ============ =========== ======== =========
ZONES Cells   Logic cells Buffers Registers Cells (um2) Macros (um2) Total (um2) Estimate Ideal WNS
===== ======= =========== ======= ========= =========== ============ =========== ======== =========
4     173,815 162,515     11,298  42,417    4,017,285   1,801,229    5,818,514   +0.33 ns -0.580 ns
8     181,433 171,045     10,386  43,713    4,150,026   1,801,229    5,951,255   +0.01 ns -0.554 ns
24    211,825 198,146     13,677  48,897    4,716,208   1,801,229    6,517,437   +0.28 ns -0.176 ns
32    225,405 211,046     14,357  51,489    4,990,335   1,801,229    6,791,564   +0.02 ns -1.035 ns
===== ======= =========== ======= ========= =========== ============ =========== ======== =========

Each step of ``ZONES`` adds about 1,850 cells (four zone trackers of about 400 cells and a wider vote). No value in
the range comes near 110,000 cells. The nearest is ``ZONES`` = 4 with 173,815 cells (162,515 without buffers and
ties), and it saves only 18% against 24 while cutting the cadence grid to one column. The size is set by
registers: 48,897 at 24 zones, of which the four field writers hold 16,400, the prefetch and line stores 15,588
and the zone trackers 7,584. The planned size in the limits is 220,000 cells, and sign-off allows 1.5 times that
in logic cells, so 24 zones stays within it. ``ZONES`` stayed at 24 for the first layouts.

The first whole sign-off attempts then showed that a netlist of this size does not fit the machine's memory
beside other runs, and the field writer's beat FIFO turned out to be 98,000 of the 211,825 cells at 24 zones. It
was rewritten to about 6,900 cells a channel. After that rewrite 24 zones gave 177,035 cells and 4 zones 141,453
(132,055 without buffers and ties), the nearest value to the estimate of 110,000, and ``ZONES`` was set to 4 for
the RTL freeze (commit 2a55ef9, row ``ci-flow-1``). The cadence grid is then one column of four rows a channel,
which the specification allows.

.. code-block:: text

   Note: [FLOW-040] 211825 cells, 48897 of them registers, area 5806961.8; the clock of 7.94 ns is met with 0.28 ns
   to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
   synth: 48897 flops swapped for scan flops, scan pins on _165523_
   check_cells: PASS, 211825 instances of 34 cells in build/synth/ivtc.v

The area in the synthesis note counts the plain twins of the scan flops. The scan flops add 0.71 mm2, which gives
4.72 mm2 of cells against the 2.0 to 2.5 mm2 that the floorplan was first sized for.

Timing
------

The estimate includes wires, the clock tree and port buffers, and synthesis trades spare time for area, so every
value of ``ZONES`` meets the clock by a small margin there. The ideal WNS takes ideal clocks and wires by fan-out
alone. Both include the 0.2 ns that synthesis keeps for the scan flops. Hold is not timed in synthesis.

The ten worst paths at 24 zones by ideal clocks, one for each kind of path (each kind repeats in every channel):

====== ================================= ================================== ================================================
Slack  Start                             End                                Logic
====== ================================= ================================== ================================================
-0.176 ``u_ch3.u_slip.newest_seq[1]``    ``u_ch3.u_slip.pair_top_seq[12]``  ``event_newest_seq == newest_seq + 1``, a 16-bit
                                                                            increment and compare in 25 levels that loads
                                                                            the pair registers
-0.153 ``u_ch3.u_slip.newest_seq[1]``    ``u_ch3.u_slip.pair_top_slot[0]``  the same compare, into the slot select
-0.145 ``u_ch3.u_slip.newest_seq[1]``    ``u_ch3.u_slip.pair_bot_slot[3]``  the same compare, bottom slot
-0.119 ``u_ch1.u_vin.px_x[3]``           ``u_ch1.u_writer.tail_count[15]``  pixel position decode of the packer, then the
                                                                            16-bit count of unanswered bursts
+0.062 ``u_ch1.u_slip.newest_seq[1]``    ``u_ch1.u_slip.pair_bot_seq[0]``   the slip compare, bottom field side
+0.063 ``u_ch3.u_vote.step[2]``          ``u_ch3.u_vote.count[9][5]``       step decode and the vote count update
+0.099 ``u_ch1.u_vin.px_x[3]``           ``u_ch1.u_writer.unanswered[15]``  the packer decode into the same burst count
+0.495 ``u_ch2.u_slip.newest_seq[1]``    ``u_ch2.u_slip.pair_age[2]``       the slip compare, into the age counter
+0.513 ``fs_wready``                     ``u_fs.wq_data[1][113]``           the port's ready advances the W queue of the
                                                                            manager, with no register at the pin
+0.526 ``u_ch0.u_pair.u_sram_b.u_macro`` ``u_ch0.u_pair.u_sram_b.rdata[0]`` macro read access into its capture flop, in
                                                                            every macro
====== ================================= ================================== ================================================

By the estimate the latest paths are ``u_ch3.u_vin.px_x[2]`` to ``u_ch3.u_writer.tail_count[15]`` (+0.278 ns),
``fs_wready`` to ``u_fs.wq_data`` (+0.300 ns) and ``u_ch2.u_vin.fld_end`` to ``u_ch2.u_luma.beat_valid`` (+0.312
ns). The slip synchronizer's compare can take ``newest_seq + 1`` from a register loaded with ``newest_seq``,
since events come once a field. On the earlier snapshots the packer decode of the writer ran 26 to 32 levels and
the vote update 25, well over the 12 to 14 levels that the RTL aims at, and ``fs_wready`` breaks the rule of a
register at every frame-store pin.

Checks
------

The netlist at 24 zones passed the cell check and the equivalence check against the RTL (under a minute,
``scan_en`` held at 0, both clocks listed). The early sign-off run on it passed ``lock``, ``sdc``,
``constrained`` and ``exceptions`` in both modes (SIGNOFF PARTIAL, 3.4 minutes).

Open and unchecked
------------------

* The equivalence check ran with ``golden_x: dont_care`` (the reference holds an x at a constant and at an index)
  and with the control rule off, so glitches on clocks and resets and the crossings are not checked there.
* The netlists at 4, 8 and 32 zones were not checked for equivalence.
* The early run cannot tell whether the case analysis on ``scan_en`` matches a path, because the RTL has no clock
  gate and the scan enable of every flop is tied low until stitching.
* All 48,897 scan data and enable pin pairs are on one tie-low net, and the clears of the 29,904 registers
  without a reset are on one tie-high net. Stitching must move the scan pins before the tie fanout is repaired,
  or every pin gets a tie cell of its own.
* Sign-off of an IHP block took 31 GB at 145,000 cells on this machine, and this netlist has 211,825. A whole
  run may not fit in 48 GB.
* ``rtl/field_writer.sv`` has been edited again since the commit, and that edit is not synthesized here.
