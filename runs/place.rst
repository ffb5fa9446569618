Placement runs
==============

Each run placed the synthesized netlist of its time (``ZONES`` = 24) with ``make place``, from the floorplan to
detailed placement and a global route for congestion. Timing is at the slow corner with placement wire estimates
and ideal clocks, before any timing repair, so the hold figures (about -0.7 ns) say nothing yet. Overflow is the
number of tracks by which gcell edges exceed their capacity less 30% at global route. The RTL changed between
runs, so runs are compared only on the same netlist. The rows in ``runs.csv`` carry the same names.

Capture flops at the macro pins
-------------------------------

On the first netlist the pin channel took 1,748 of the 2,010 tracks of overflow, and the nets that crossed it
were the read data of prefetch A in channels 1 and 2 (``u_sram_a.rdata``) on their way east. Timing-driven
placement had pulled the capture flops of these macros toward the pairing logic. The second netlist gave 1,236 of
1,314. A 240 um channel (``ivtc-place-3``) cleared the overflow, but then the read paths failed:

::

    u_ch0.u_pair.u_sram_a.u_macro/A_DOUT[21] (RM_IHPSG13_1P_512x64_c2_bm_bist)   6.780   6.780 ^
    rebuffer73620/X (sg13g2_buf_2)                                                 0.234   7.014 ^
    rebuffer25115/Y (sg13g2_inv_4)                                                 0.183   7.197 v
    rebuffer69062/Y (sg13g2_inv_4)                                                 0.297   7.494 ^
    u_ch0.u_pair.u_sram_a.rdata[21]$_DFF_P_/D (sg13g2_sdfrbpq_1)                   0.120   7.615 ^
                                                                                          -0.344   slack (VIOLATED)

On the next netlist (``ivtc-place-4``) 212 of the 214 failing endpoints were such capture flops. The read data leave
the macro 6.78 ns after its clock, so no wire fits. ``flow/place.tcl`` now fixes each of the 768 capture flops in
the two rows just outside the halo under its ``A_DOUT`` pin before global placement. No read path has failed since.

============= ============== ========== ============ ========== =========== ========================
Run           Netlist cells  Capture    WNS (ns)     TNS (ns)   Failing     Overflow (channel)
============= ============== ========== ============ ========== =========== ========================
ivtc-place-4  259,077        free       -0.596       -65.3      214         193 (143)
ivtc-place-5  259,077        fixed      -0.427       -110.1     547         62 (52)
============= ============== ========== ============ ========== =========== ========================

The failures of ``ivtc-place-5`` are of another kind. 511 run from the input ``fs_wready`` to the enables of the
write queue ``u_fs.wq_data`` and 32 from ``u_fs.wd_pop`` to ``fs_wstrb``. ``fs_wready`` has no register at the pin
and steers 512 flops within the 3.3 ns that its budget leaves, which the RTL must change.

Strip and channel
-----------------

The channel was placed at 190 and 240 um with three seeds on each of two netlists, the capture flops fixed.

============= ============== ======== ====================== ========================== =======================
Run           Netlist cells  Channel  WNS by seed (ns)       Overflow by seed           Channel overflow
============= ============== ======== ====================== ========================== =======================
ivtc-place-5  259,077        190      -0.427, +0.035, -0.167 62, 179, 281               52, 150, 243
ivtc-place-6  259,077        240      +0.070, +0.051, -0.255 256, 119, 95               197, 79, 12
ivtc-place-9  211,825        190      -0.381, -1.231, +0.195 566, 593, 29               532, 562, 25
ivtc-place-10 211,825        240      -0.068, -0.302, -0.327 45, 8, 13                  41, 0, 10
============= ============== ======== ====================== ========================== =======================

The channel was the most congested region in nearly every placement, at a density of 61.5 to 63% like the rest of
the logic. At 240 um its mean overflow over the seeds fell by a third on the first netlist and to a twentieth on
the second, and the worst TNS on the second fell from -68 to -1.6 ns. The channel is now 240 um (243.36 um after
snapping). That takes 53 um from the height of the southern logic, whose density stayed at 60%. With the pins in
name order the port strip stayed at 46 to 50% density with at most 10 tracks of overflow, and a 110 um strip
(``ivtc-place-7``) gave no gain, so the strip stays at 140 um.

Frame-store pin order
---------------------

The 662 ``fs_`` pins are spread along the north edge in name order, which puts the read data west of the middle
and the write data east of it. Two other orders were tried on the 262,852-cell netlist with three seeds each
(``ivtc-place-8a`` and ``ivtc-place-8b``), to shorten the ``fs_wready`` paths.

================================================= ====================== ==========================
Order                                             WNS by seed (ns)       Overflow by seed
================================================= ====================== ==========================
by name                                           -1.979, +0.300, -0.318 30, 190, 77
write data first, read data at the east end       -2.648, -0.200, -1.571 1,488, 1,309, 1,431
read data west, handshake pins inside their buses -0.116, -1.400, -0.787 378, 1,307, 296
================================================= ====================== ==========================

With the read data at the east end, the landing data of the prefetch buffers (``u_pair.mem_wdata``) of channels 1
and 2 crowded the pin channel. Handshake pins in the middle of their buses did not keep ``fs_wready`` from failing
(518 endpoints with one seed), so the order by name stays.

Present layout
--------------

``ivtc-place-10`` with seed 1 is the layout in ``build/layout`` (picture ``ivtc_place.png``). It has 245,182
placed cells (4,974,154 um2) and a utilization of 62.00% by the synthesized netlist. ``check-floorplan`` passes,
and fails as it must on the layout with prefetch A of channel 1 turned.

::

    clk_core  wns   -0.068 ns  tns     -0.643 ns  failing endpoints 19
    clk_ctrl  wns    3.324 ns  tns      0.000 ns  failing endpoints 0
    region             free_um2  cells_um2  density  overflow
    port strip           560701     264754    47.2%         0
    pin channel          965691     609620    63.1%        41
    south logic         5789863    3466881    59.9%         3

The 19 failing endpoints are ``fs_wready`` to ``u_fs.wq_data`` again.

Open
----

* ``fs_wready`` still fails by 0.07 to 2 ns, depending on where the write queue lands, until the RTL registers it
  at the pin.
* Weak gates driving long wires (``o21ai_1``, ``a22oi_1``, ``nand4_1`` with slews of 1 to 2.5 ns) stay until timing
  repair, because the Liberty's slew limit is 2.5 ns and ``repair_design`` only meets limits. Single paths of -1 to
  -2.6 ns in some seeds came from them.
* Congestion was measured at global route only. Detailed routing, static drop and the scan chains were not
  checked in these runs.
* The WNS from one seed to the next moved by up to 2.4 ns, so a single run does not separate settings closer than
  that.
