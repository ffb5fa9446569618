Plan
====

Butterfish-IVTC is closed as one flat level, ``ivtc``, in IHP SG13G2 on the approved cell list
(``doc/cells.rst``) at 126 MHz. It holds 141,284 synthesized cells (141,453 at the RTL freeze) and twelve
RM_IHPSG13_1P_512x64_c2_bm_bist macros, three for each channel. The sizing parameter ``ZONES`` is 4, the value in its
range of 4 to 32 that comes nearest the specification's estimate of about 110,000 cells (``runs/synth.rst``). The
block stays above that estimate at every value, because its registers (landing space, writer FIFOs, port registers
and 42,490 scan flops in all) and not its zones set its size. The locked limits plan 220,000 cells, a ceiling that
sign-off's size check applies and that the block meets. The function is specified in ``doc/specification.rst``, the ports and registers in
``doc/interface.rst``, the units in ``doc/units.rst``, the floorplan in ``doc/plan_floorplan.rst`` and the
constraints in ``doc/constraints.rst``. This page derives the main sizes and margins.

Clocks and modes
----------------

============ ========== ========== ================= ===================================================
Clock        Mode       Period     Setup uncertainty Source
============ ========== ========== ================= ===================================================
``clk_core`` func       7.936 ns   0.238 ns (3%)     frame-store controller's user clock, DDR2-504 at 1:2
``clk_ctrl`` func       15.872 ns  0.476 ns (3%)     ``clk_core`` divided by 2, generated at its own pin
both         shift      40 ns      1.2 ns (3%)       scan shift at 25 MHz
============ ========== ========== ================= ===================================================

Hold uncertainty is 0.05 ns everywhere, and 0.15 ns of allowed skew between the two clock pins is added to both
uncertainties on the paths between them. Sign-off applies 5% on-chip variation to cells and nets.

The clock tree starts at the southwest corner. Its insertion delay at the slow corner must stay at or below 3.0 ns
and its skew at or below 0.6 ns. Each quadrant of the die gets its own buffered trunk from the clock pin, with double
width and spacing, and the buffer at the quadrant's centre drives its four tap points. Below the taps the tree
builder makes leaf clusters of at most eight sinks, because the Liberty's fanout limit of 8 binds clock nets too.
The smallest buffers are off the list, so the trunk is placed by script, and the taps nearest the pin are trimmed
with the list's buffers to the latest one. The structure and its figures are in ``doc/plan_backend.rst``.

Budgets
-------

============================== ====================================================================================
Path                           Budget at the slow corner
============================== ====================================================================================
macro read data to capture     7.936 - 0.238 - 6.77 (6.45 ns access with 5% derate) - 0.3 (flop setup) = 0.63 ns,
                               plus about 0.25 ns because the macro's clock is joined one leaf level ahead of its
                               capture flops; the capture flops sit at the macro pins with no logic between
``fs_`` pin to port register   7.936 - 4.4 - 0.238 = 3.30 ns, so every ``fs_`` port has a register at the pin
``vin_``, ``vout_`` pins       7.936 - 3.2 - 0.238 = 4.50 ns
``csr_`` pins                  15.872 - 7.9 - 0.476 = 7.50 ns
read-data broadcast            port register, regional copy for each channel, landing register: one clock each
zone counter update            zone select and an 18-bit increment in one clock
field-end evaluation           pipelined over at most 1,000 clocks, against a field blanking of at least two lines
============================== ====================================================================================

Memories
--------

================= ============================================================= ======== =======================
Macro             Contents                                                      Words    Accesses a pixel
================= ============================================================= ======== =======================
0, line store     two field n-1 luma lines of 240 words (8 pixels a word) and a 512      0.75 at most, half of
                  32-word ring of field n-2 luma                                         them landing writes
1, 2, prefetch    four fifths of an output line, 1,536 pixels of 20 bits        480      0.63 at most
================= ============================================================= ======== =======================

A macro has one port. Video reads go first and landing writes take the free cycles. Reads from the frame store are
two-beat bursts, and space for both beats is reserved when the read is issued, so the R channel never waits.

Field slots
-----------

Each channel keeps twelve field slots in the frame store. The first field of a film frame is written during field
``a``. The frame is confirmed at the end of its second field, at ``a+2``, waits in the queue behind at most
``HIGH`` = 5 house fields, and is shown for its hold of at most three house fields. The last output frame that
shows it lasts up to one house field beyond the hold, so its last read ends by ``a+11``, before slot ``a`` mod 12 is
written again at ``a+12``. Eight slots, as first planned, leave 2:3:3:2 frames to be overwritten before their last
read at some house phases.

Frame-store traffic
-------------------

=============================================== ======================
Stream, per channel at 1080i59.94               Bits a clock
=============================================== ======================
field write, 20-bit pixels and 8-bit luma plane 13.8
statistics read, field n-1 and n-2 luma         7.9
output read, both fields of each output frame   9.9 at 1080p29.97
total                                           31.6
=============================================== ======================

Four channels need 126 of the 256 bits a clock that the port moves, which leaves room for DDR2 refresh,
turnarounds and bank conflicts. Writes are four-beat bursts from a FIFO of 12 beats (three bursts) for each channel.

Output latency
--------------

A line request is answered in six clocks: request register, read address, macro access, capture, unpack, output
register. The limit is seven. The line's first four fifths are in the prefetch buffer before the request can
arrive, because a line's fill takes far less than the shortest request spacing.

RTL freeze
----------

The RTL was frozen after the first full pass through layout and sign-off, at commit 2a55ef9, the last change to
``rtl/``. The outline was then fixed from the synthesized area of that RTL (``doc/plan_floorplan.rst``). A later
change to the RTL needs a reason from a sign-off report, a review finding or a failing test, and its run record
names that reason.

One change followed the freeze. The testbench run ``test=short_line`` found that the field writer did not flag a
line that ends before its first beat (12 pixels or fewer, among others), so such a field's slot turned valid with the
line unwritten. The writer now checks every line start against the end of the line before (commit af7c2e1). The
netlist then has 141,284 cells and fills 61.99% of the frozen outline.
