Approved cell list
==================

The block is built from the fab's yield-approved set of the IHP SG13G2 standard cells for this product, which
is stated as rules on the kit's library rather than as a list of names. The set is therefore not kept by hand. It is
derived at build time from the installed slow-corner Liberty (``sg13g2_stdcell_slow_1p08V_125C.lib``) by
``flow/cell_list.tcl``, which writes the cells that may not be used to ``build/cells/dont_use.txt`` and the rest
to ``build/cells/approved.txt``. Synthesis, repair, the clock tree and hold fixing all read the don't-use list.

Rules
-----

A cell is removed when one of these rules applies to it:

* It is combinational and is the smallest drive of its family, and the family has a stronger drive. A family is
  the set of cells with one Liberty ``cell_footprint``, and the script stops if the members of a family differ
  in their pins or functions.
* It is a gate with more than four inputs.
* It is sequential, unless it is a scan flop (a flop with a ``test_cell`` group) or the clock gate with a test
  enable (``sg13g2_slgcp_1``). The bus keeper ``sg13g2_sighold`` holds state without a clock and is counted as
  sequential.

Result
------

============================================== ===== =====================================================
Rule                                           Cells Removed
============================================== ===== =====================================================
Smallest drive of a family with a stronger one    19 ``a21o_1``, ``a21oi_1``, ``and2_1``, ``and3_1``,
                                                     ``and4_1``, ``buf_1``, ``ebufn_2``, ``einvn_2``,
                                                     ``inv_1``, ``mux2_1``, ``nand2_1``, ``nand2b_1``,
                                                     ``nor2_1``, ``nor2b_1``, ``nor3_1``, ``nor4_1``,
                                                     ``or2_1``, ``or3_1``, ``or4_1``
More than four inputs                              2 ``a221oi_1``, ``mux4_1``
Sequential                                        11 ``dfrbp_1``, ``dfrbp_2``, ``dfrbpq_1``, ``dfrbpq_2``,
                                                     ``dlhq_1``, ``dlhr_1``, ``dlhrq_1``, ``dllr_1``,
                                                     ``dllrq_1``, ``lgcp_1``, ``sighold``
Approved                                          52
Total in the library                              84
============================================== ===== =====================================================

Every name carries the prefix ``sg13g2_``. The lists in ``build/cells`` were written from the installed kit and
hold exactly these names.

What stays
----------

The 52 cells left on the list are these:

==================== ===== ============================================================================
Kind                 Cells Names
==================== ===== ============================================================================
fillers and decaps       6 ``fill_1``, ``fill_2``, ``fill_4``, ``fill_8``, ``decap_4``, ``decap_8``
antenna diode            1 ``antennanp``
ties                     2 ``tiehi``, ``tielo``
scan flops               5 ``sdfrbp_1``, ``sdfrbp_2``, ``sdfrbpq_1``, ``sdfrbpq_2``, ``sdfbbp_1``
clock gate               1 ``slgcp_1``
delay cells              3 ``dlygate4sd1_1``, ``dlygate4sd2_1``, ``dlygate4sd3_1``
combinational           34 the stronger drives of the families above, and the families of one drive
                           (``a22oi_1``, ``nand3_1``, ``nand3b_1``, ``nand4_1``, ``o21ai_1``, ``xnor2_1``,
                           ``xor2_1``)
==================== ===== ============================================================================

The kit has no tap cell. The delay cells each form a family of one drive, so they stay and serve hold fixing and
skew trimming. The smallest buffer and inverter on the list are ``buf_2`` and ``inv_2``. Every register has an
asynchronous clear, and a register without a reset gets its clear tied high. The list holds no latch, so no
lockup latch can be placed between scan chains.

Scan flops in synthesis
-----------------------

The mapper of the synthesis step takes no scan flop. Registers are therefore mapped onto the plain twin of a
scan flop (``dfrbpq_1`` for ``sdfrbpq_1``), and each twin is replaced by its scan flop of the same drive before
the netlist is written. The scan data (``SCD``) and scan enable (``SCE``) pins are tied to the netlist's tie-low
net until the chains are stitched after the first global placement. The scan flop is about 0.2 ns slower than
its twin at the slow corner (setup 0.37 ns against 0.21 ns, and a slower clock to output), so synthesis keeps
that margin on every path into a register.

Check of a netlist
------------------

``flow/check_cells.tcl NETLIST CELLDIR [MACRO ...]`` reads a structural Verilog netlist and the two lists. It
prints every instance whose cell is on the don't-use list or is not a cell of the kit, and exits with 1 if there
is one. The only cell outside the kit that may appear is the SRAM macro ``RM_IHPSG13_1P_512x64_c2_bm_bist``,
unless other macros are named. Instances of modules defined in the same file are not counted, and their own
contents are checked. A netlist that cannot be read, or holds no instance, exits with 2.

============================ ================================================================================
Target                       Action
============================ ================================================================================
``make cells``               writes both lists
``make check-cells``         checks ``build/synth/ivtc.v``, or the netlist given as ``CHECK_NETLIST``
``make check-cells-final``   checks the routed netlist ``build/layout/final.v`` (written from the routed DEF
                             without physical-only cells)
``make check-cells-offlist`` checks ``tests/cases/offlist_cells.v`` and passes only if the check fails on its
                             one ``sg13g2_buf_1`` instance (``in_buf``)
============================ ================================================================================

Stages that read the list
-------------------------

Every stage that inserts or resizes cells reads the don't-use list before it does so. Synthesis
(``tools/synth.tcl``) bars the listed cells and frees the clock gate for the instances that the RTL holds, and
placement, scan, the clock tree, routing and the ECO (``flow/place.tcl``, ``flow/scan.tcl``, ``flow/cts.tcl``,
``flow/route.tcl``, ``flow/eco.tcl``) read it through ``apply_cell_list`` of ``flow/settings.tcl``.

The scan stage once ran its repair without the list and left 490 ``sg13g2_buf_1`` and one ``sg13g2_and2_1`` in
the routed netlist, which only the check of the routed netlist found (Routing runs, section Off-list cells in the
routed netlist).

Result on the routed netlist
----------------------------

================================= =============================================== ============================
Netlist                           Result                                          Run
================================= =============================================== ============================
routed, previous outline          pass, 187,687 instances of 38 cells, none off   ``handoff-1``
                                  the list
routed, release 1.1 layout        pass, 185,129 instances of 39 cells, none off   ``ivtc-flow-25``
                                  the list
``tests/cases/offlist_cells.v``   fails as it must: ``in_buf`` (``sg13g2_buf_1``) ``make check-cells-offlist``
                                  is off the approved list, 1 of 4 instances
================================= =============================================== ============================

``handoff-1`` checked the netlist written from the DEF of the fifth whole sign-off run (the Integration document,
section Runs). The case ``tests/cases/offlist_cells.v`` holds one ``sg13g2_buf_1`` among four instances, and the
check fails on it, naming that instance.
