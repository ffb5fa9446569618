Control units
=============

The register file ``csr_regs`` is an AXI4-Lite subordinate on ``clk_ctrl``. It holds the settings of the four
channels and an apply bit for each, and it contains one ``csr_shadow`` per channel on ``clk_core``, which keeps the
channel's shadow settings and its status. Since ``clk_ctrl`` is ``clk_core`` divided by 2 with aligned rising edges,
every path between the two halves is a synchronous path of one ``clk_core`` period and has no synchronizer. A
``clk_ctrl`` register holds its value for two core clocks and every core register sees it. A core pulse can fall
between two ``clk_ctrl`` edges, and for that reason nothing crosses from the core side as a pulse. The apply handshake
uses a toggle and the status is read as levels.

The top level ``ivtc`` contains the two reset synchronizers, ``csr_regs`` (``u_csr``), ``fs_manager`` (``u_fs``)
and four ``ivtc_channel`` instances (``u_ch0`` to ``u_ch3``). ``scan_out`` is 0 until the chains are stitched.

AXI4-Lite port
--------------

Every output of the port comes from a register. An address and its data are accepted in either order, and each
ready falls in the clock after its handshake. The write is performed at the next ``clk_ctrl`` edge once both are
held, and ``csr_bvalid`` rises with it. A read is performed at the first edge after its address is held at which no
write is performed, and ``csr_rvalid`` rises with it, so a read that is pending in the same cycle as a complete write
returns the written value. The readies return in the clock after the response handshake. One write and one read are
in flight at most.

======================================== ===========================
Event (``clk_ctrl`` edges)               Edge
======================================== ===========================
AW and W handshakes (last of the two)    0
register written, ``csr_bvalid`` high    1
AR handshake                             0
``csr_rdata`` valid, ``csr_rvalid`` high 1, or 2 behind a write
======================================== ===========================

Responses are always OKAY. Address bits 1:0 are ignored. A write applies the bytes that ``csr_wstrb`` selects to the
fields of the register, and bits outside the fields read 0. Field values are stored as written, so a setting outside
the range that ``doc/interface.rst`` gives is not corrected.

Apply handshake
---------------

Each channel has an apply bit ``apply_pending`` and a request toggle ``apply_request`` on ``clk_ctrl``, and a
toggle ``apply_done`` and the copy ``apply_taken`` on ``clk_core``. ``csr_regs`` keeps ``apply_seen``, the value of
``apply_done`` at the previous ``clk_ctrl`` edge.

========================= ===========================================================================
Step                      Action
========================= ===========================================================================
set                       a write of 1 to ``CTRL.APPLY`` sets ``apply_pending`` and toggles
                          ``apply_request``
take                      ``field_boundary`` high (or ``initial_take``, the clock after the load
                          that follows a core reset) while ``apply_pending`` is set and
                          ``apply_done`` equals ``apply_seen``: the shadows load, ``apply_done``
                          toggles and ``apply_taken`` copies ``apply_request``
clear                     at the next ``clk_ctrl`` edge ``apply_seen`` differs from ``apply_done``:
                          ``apply_pending`` clears if ``apply_taken`` equals ``apply_request``, and
                          ``apply_seen`` follows
========================= ===========================================================================

``CTRL.APPLY`` reads ``apply_pending``, so it reads 1 until at most two core clocks after the load. Between the take
and the clear the core side is locked out by the toggle comparison, so a second ``field_boundary`` in that window
loads nothing. A take at a ``clk_ctrl`` edge samples the register file and ``apply_request`` from before that edge,
so a ``CTRL`` write performed at the same edge is not part of the load. The write toggles ``apply_request`` after
the take has copied it, the clear then leaves ``apply_pending`` set, and the next boundary loads the channel. A write
of 1 to ``CTRL.APPLY`` at the clearing edge also keeps the bit set and is served at the next boundary.
``apply_done`` and ``apply_taken`` are reset by the control reset together with the bits they pair with, so a core
reset never breaks the handshake.

Shadow load
-----------

The shadows of a channel copy every setting of the channel, ``CTRL.ENABLE`` included, in one core clock:

* at the end of the core clock in which ``field_boundary`` is high and the take condition holds, so every unit uses
  the new settings from the next clock on;
* at the first ``clk_core`` edge after the synchronized core reset is released, without the apply bit. That is the
  third rising edge after ``rst_core_n`` rises, before ``vin_port`` can accept a ``vin_sof``.

While the core is in reset the shadows hold the register reset values. The ``cfg_`` outputs are the shadow registers
themselves and change only at a load.

Status readback
---------------

Each ``csr_shadow`` registers the status levels of its channel and counts the increment pulses in 16-bit counters
that stop at ``16'hFFFF``. All of these registers are on ``clk_core`` and are cleared by the core reset, so a status
read during a core reset returns 0. ``csr_rdata`` samples them at the ``clk_ctrl`` edge that performs the read, and
both halves of ``SLIPS`` come from the same edge.

=================== ================================= ==========================================
Register            Field                             Source
=================== ================================= ==========================================
``STATUS``          0 locked, 2:1 cadence, 6:3 phase  ``cadence_vote``, after the field-end
                                                      evaluation
``STATUS``          7 film output                     ``slip_sync``
``STATUS``          31:16 field sequence number       ``cadence_vote``, the newest evaluated
                                                      field (``ev_newest_seq``)
``SKIPPED``         15:0                              ``stats_engine``
``BLACK_LINES``     15:0                              ``pairing_unit``
``DROPPED_BURSTS``  15:0                              ``field_writer``
``WRITE_ERRORS``    15:0                              ``field_writer``
``READ_ERRORS``     15:0                              ``luma_store`` and ``pairing_unit``
``SLIPS``           15:0 drops, 31:16 repeats         ``slip_sync``
``UNLOCKS``         15:0                              ``cadence_vote``
``SHORT_FIELDS``    15:0                              ``vin_port``
=================== ================================= ==========================================

The sequence number is taken from the same evaluation as the lock state, cadence and phase, so the four fields of
``STATUS`` always agree. ``luma_store`` and ``pairing_unit`` each flag a read error one clock after its beat, and the
broadcast of a channel carries one beat a clock, so ``ivtc_channel`` merges the two flags with an OR and no error is
lost. An assertion in ``ivtc_channel`` checks that they are never high together.

Resets
------

Each reset is released by a ``reset_sync`` in its own domain, two flip-flops that assert asynchronously and release
on the second clock edge.

==================== ======================= =================== ==================== ===================
Reset alone          Register file           ``CTRL.APPLY``      Shadows              Status
==================== ======================= =================== ==================== ===================
``rst_core_n``       kept                    kept, served by     reset values, then   0
                                             the load after      loaded once after
                                             the release         the release
``rst_ctrl_n``       reset values            cleared             kept                 kept
==================== ======================= =================== ==================== ===================

No take can happen while the core is in reset. An apply that is pending at the release is taken at the second
``clk_core`` edge after the synchronized release, one clock after the load of every setting, and that take loads
the shadows again. It is timed by ``initial_take``, a register that the core reset clears, so the assertion of
``rst_core_n`` can only hold a take off and never start one. ``CTRL.APPLY`` therefore reads 1 through a core reset
and clears at most two core clocks after that take.

During a control reset every ready and valid of the AXI4-Lite port is 0, and a response that the manager has not
taken is dropped. The register reset values are those of ``doc/interface.rst``, with ``ZONE_W`` reset to
1920 / (``ZONES`` / 4) with the fraction dropped.

Note that both resets are asserted asynchronously. A control reset asserted in the clock of a shadow load can let
that load see a mix of old and reset values, because the register file clears without regard to ``clk_core``.

Wrappers
--------

``sram_512x64`` drives ``A_MEN`` from ``cs``, ``A_WEN`` from ``we`` and ``A_REN`` from the inverse of ``we``, so a
write never updates ``A_DOUT``. The capture flops load ``A_DOUT`` on every clock, so ``rdata`` keeps the last word
read until the next read. ``clock_gate`` is ``sg13g2_slgcp_1`` with ``test_en`` on its ``SCE`` pin.
