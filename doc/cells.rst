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

Fillers, decaps, the antenna diode and the tie cells stay on the list. The kit has no tap cell. The delay cells
``sg13g2_dlygate4sd1_1`` to ``sg13g2_dlygate4sd3_1`` each form a family of one drive, so they stay and serve
hold fixing and skew trimming.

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

Every name carries the prefix ``sg13g2_``. The smallest buffer and inverter on the list are ``buf_2`` and
``inv_2``. The registers available are ``sdfrbp_1``, ``sdfrbp_2``, ``sdfrbpq_1``, ``sdfrbpq_2`` and
``sdfbbp_1``, all of which have an asynchronous clear, and a register without a reset gets its clear tied
high. The list holds no latch, so no lockup latch can be placed between scan chains.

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

Every stage of the layout that inserts or resizes cells (placement, scan, clock tree, routing and the ECO) reads the
don't-use list first. The scan stage once ran its repair without the list and left 490 ``sg13g2_buf_1`` and one
``sg13g2_and2_1`` in the routed netlist, which only the check of the routed netlist found (``runs/route.rst``).
