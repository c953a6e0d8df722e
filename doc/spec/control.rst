Control
-------

The control part is the frame sequencer (``cbs_sequencer``), the AXI4-Lite
slave with the register file (``cbs_axil``), the ``clk``-domain status
registers that software reads (``cbs_status``), and the top
``crossbeam_stab``. The top holds the port registers, the tile bank
multiplexers, the six clock gates, the two reset synchronisers and all 16
memory wrappers. The behaviour at the ports and registers is given in the
interface document, and this section gives the structure behind it.

Clocks and crossings
~~~~~~~~~~~~~~~~~~~~

``axil_clk`` is ``clk`` divided by 2 outside the block, with rising edges
aligned, and the two are timed as related clocks. No signal between them
passes through a synchroniser. Every crossing is a register output that
changes only on a clock edge, so each path is timed in one ``clk`` period
(8.51 ns), which is the distance from an odd ``clk`` edge to the next
``axil_clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Signals
     - Direction
     - Rule
   * - ``CTRL``, region, box, threshold, coefficient and width settings
     - ``axil_clk`` to ``clk``
     - levels, held for at least one ``axil_clk`` cycle
   * - ``irq_clear`` (write of 1 to ``IRQ_STATUS``)
     - ``axil_clk`` to ``clk``
     - a one-cycle ``axil_clk`` strobe lasts two ``clk`` cycles, so an edge
       detector in ``cbs_status`` cuts it to one. Strobes are at least one
       ``axil_clk`` cycle apart because a second write waits for the first
       write's B beat.
   * - ``IRQ_STATUS`` bits
     - ``clk`` to ``axil_clk``
     - events are one ``clk`` cycle long and could fall between two
       ``axil_clk`` edges, so each sets a level that holds until software
       clears it
   * - ``STATUS``, ``CORR_LAST``, ``FRAC_LAST``, ``ESTIMATE_X``,
       ``ESTIMATE_Y``, ``LATENCY``, ``FRAME_COUNT``, ``EXPONENT``,
       ``PEAK_HEIGHT``
     - ``clk`` to ``axil_clk``
     - registers in ``cbs_status`` that change on events and are read as
       levels
   * - ``core_ready``
     - ``clk`` to ``axil_clk``
     - a copy of the ``clk`` domain's synchronised reset, taken on ``clk``

Resets
~~~~~~

``rst_n`` and ``axil_rst_n`` each enter a ``cbs_reset_sync``
(``u_clk_reset_sync``, ``u_axil_reset_sync``), two flip-flops that clear at
once and release on the second rising edge of their clock after the pin
rises. In ``test_mode`` a multiplexer in the same module passes the pin
straight through, so the tester controls every register during scan.

Three kinds of register follow from the crossings:

- Registers that the other domain reads take a synchronous reset from their
  own domain's synchronised reset. These are the settings and ``irq_clear``
  in ``cbs_axil`` and every register of ``cbs_status``. Their edges are then
  all clocked and timed, even when the reset pin falls between two edges.
- Every other control register resets asynchronously from its domain's
  synchronised reset.
- Data registers that a valid qualifies (port data, bank addresses and data,
  SRAM read data) have no reset.

``core_ready`` in ``cbs_status`` is the synchronised ``clk`` reset delayed by
one ``clk`` edge. It is low from the first ``clk`` edge after ``rst_n`` falls
to the third after it rises. ``cbs_axil`` holds ``AWREADY``, ``WREADY`` and
``ARREADY`` low while it is low, and it restarts the ready rhythm when it
rises, so the first ready after a reset comes at a fixed edge.

Clock gating
~~~~~~~~~~~~

Each processing unit runs on its own ``cbs_clock_gate``, which wraps
``sg13g2_slgcp_1`` with ``scan_en`` on the test enable. The slave, the
sequencer, the status registers, the port registers and the tile banks run on
``clk`` or ``axil_clk`` without a gate. The phase banks share the cross-power
unit's clock and the line banks the warp's.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Instance
     - Clock
     - Enable
   * - ``u_capture_clock_gate``
     - ``capture_clk``
     - ``CTRL.ENABLE`` while idle, and the capture step
   * - ``u_transform_clock_gate``
     - ``transform_clk``
     - forward and inverse transform steps
   * - ``u_cross_power_clock_gate``
     - ``cross_power_clk``
     - cross-power step
   * - ``u_peak_clock_gate``
     - ``peak_clk``
     - inverse transform step (the peak watches its writes) and peak step
   * - ``u_smoother_clock_gate``
     - ``smoother_clk``
     - smoother step
   * - ``u_warp_clock_gate``
     - ``warp_clk``
     - a beat in the ``s_warp`` port register, ``s_warp_tready`` low, or an
       output pixel, and 31 cycles after the last of these

The sequencer's enables are registers of the next step. A unit keeps its
clock for four more cycles after its step ends, so its last requests still
reach the bank wrappers, whose input registers are on the same gated clock.
The enables reset to 1, so every unit is clocked while in reset. ``arm`` takes
``CTRL.ENABLE`` through a register at the same edge as the capture's enable,
so the capture is clocked at every edge at which it is armed.

The warp has no busy output, so its enable is built in the top from what its
ports show. It is combinational from registers, because a beat held in the
port register must clock the warp at the next edge or the following beat
would overwrite it. The warp only holds ``s_warp_tready`` low while it has a
line to compute, so it never stops with the ready low. The 31-cycle tail
covers the path from its last bank read to its output register.

Scan
~~~~

``scan_in`` is read by nothing in the RTL and ``scan_out`` is tied to 0. The
eight chains are stitched after placement. In shift and capture
``test_mode`` is 1, which bypasses both synchronisers, and ``scan_en`` opens
every clock gate during shift.

Sequencer
~~~~~~~~~

The sequencer steps through the frame as below. Every unit step begins with
a one-cycle ``start`` four cycles after the step is entered, which is five
cycles after the previous unit's ``done``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Step
     - Tile bank owner
     - Ends on
   * - idle
     - capture
     - a frame start on the ``s_ana`` port register while ``arm`` is 1
   * - capture
     - capture
     - the capture's ``done``
   * - forward
     - transform
     - the transform's ``done`` (``inverse`` = 0)
   * - cross-power
     - cross-power
     - the cross-power unit's ``done``
   * - inverse
     - transform
     - the transform's ``done`` (``inverse`` = 1)
   * - peak
     - peak
     - the peak unit's ``done``
   * - smoother
     - capture
     - the smoother's ``corr_valid``, which also loads the ``m_corr``
       register
   * - output
     - capture
     - ``m_corr_tvalid`` low, that is, the beat was taken

``arm`` is 1 in the idle step while the registered copy of ``CTRL.ENABLE`` is
1. It is a flip-flop of its own, loaded from ``CTRL.ENABLE`` and the next
step, so it reaches the capture's acceptance logic with no gate in front. The
sequencer decides acceptance itself from the same port register and
``arm`` that the capture uses, so a frame start is either accepted by both or
skipped (``IRQ_STATUS.OVERRUN``) and never both. The capture's
``frame_accepted`` and ``frame_splice`` outputs are therefore not read.

``have_previous`` is cleared in every cycle in which the registered enable is
0, and it is set when the cross-power step ends with the enable at 1. It is
latched for each frame at acceptance, and the cross-power and peak units get
that frame's copy. The splice bit is latched at acceptance the same way and
goes to ``m_corr_tuser[1]``. ``m_corr_tuser[0]`` is the smoother's
``corr_no_estimate``.

The latency counter is loaded when the capture reports ``last_pixel`` and
stops when ``corr_valid`` loads the ``m_corr`` register. ``last_pixel`` leaves
its register two edges after the port register has sampled that pixel (the
capture's input register, then the region logic), so the counter is loaded
with 4 one edge later, and its value at ``corr_valid`` is the number of cycles
from the pin sample to ``m_corr_tvalid``. It has 20 bits and saturates.

The top also latches the two box sizes at acceptance for the peak unit,
which reads them long after the capture has latched its own copy. It latches
the sizes that the capture uses, ((field - 1) mod 64) + 1, so the peak scales
each offset by the same box as the capture summed. A field of 0 therefore
gives 64 in both units, not 0 in the peak.

A frame start on the port register while the step is not idle is an overrun
when the registered enable is 1, whatever the step. The capture ends its frame
on such a frame start up to its ``last_pixel`` without looking at ``arm``, so
clearing ``CTRL.ENABLE`` during a capture still lets the next frame start end
the frame, and that frame start is then not counted. After the ``m_corr`` beat
transfers at edge T, ``m_corr_tvalid`` is low from T, and the step returns to
idle and ``arm`` rises at T + 1. The first frame start accepted is therefore
the one that the pins sampled at edge T + 1, which sits in the port register
while ``arm`` is high.

Tile bank ownership
~~~~~~~~~~~~~~~~~~~

Every client drives a full request bundle for all eight banks, and a 4-to-1
multiplexer per bank selects one bundle by the bank owner
(``cbs_pkg::owner_t``). The multiplexer sits between the client's request
register and the wrapper's input register, so it adds two gate levels and no
cycle. Read data of both ports go from each wrapper's output register to every
client.

The sequencer gives ``owner_next``, the owner from the next edge on, and the
top registers it once per bank (``bank_owner[0]`` to ``bank_owner[7]``). Each
copy is placed beside its bank and drives only that bank's multiplexers. The
first placement had a single owner register driving the multiplexers of all
eight banks across the die, which left that path at -0.35 ns. The copies carry
``keep``, since synthesis would otherwise merge registers with the same input.
``owner_next`` is decoded from the step register, ``started`` and the units'
``done`` inputs, and not from the frame start, so the wires to the copies start
at registers near the sequencer.

Every copy holds the same value in every cycle. The owner changes on the edge
after a ``done``, and ``done`` comes only once the last request of the step
has left the client's register, so the last write reaches the wrapper under
the old owner. The five-cycle start gap puts the next client's first read
after that write has reached the macro.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 34 22 28

   * - Plan name
     - Instance
     - Macro
     - Clock
   * - T0 to T7
     - ``u_tile_bank_0`` to ``u_tile_bank_7``, each with ``u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``clk``
   * - P0 to P2
     - ``u_phase_bank_0`` to ``u_phase_bank_2``, each with ``u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``cross_power_clk``
   * - L0 to L4
     - ``u_line_bank_0`` to ``u_line_bank_4``, each with ``u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``warp_clk``

Each wrapper registers its inputs beside the macro and registers ``DOUT``
with no logic in front, which gives the read latency of 3 cycles. The enables
of the input registers reset asynchronously, so no access follows a reset.
Port A of a tile bank only reads. Port B reads or writes, with ``MEN`` set for
either. The single-port wrappers set ``REN`` only when not writing, to avoid
the macro's write-through read. Every wrapper ties the BIST inputs to 0 and
``A_DLY`` (and ``B_DLY``) to 1.

Port registers
~~~~~~~~~~~~~~

Every input is sampled by a register with no logic in front, and every
output leaves a register. The ready inputs ``m_corr_tready``,
``s_axil_bready`` and ``s_axil_rready`` each enter one gate that holds the
valid register of their own channel. ``s_warp_tready`` is the warp's own
register and goes straight to its pin. The AXI4-Lite port registers are in
``cbs_axil``, and the stream port registers are in the top.

Verification
~~~~~~~~~~~~

``tests/unit/control/run.sh`` builds three benches in Verilator and runs
them. Every named check is run a second time with its expectation inverted,
and that run must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bench
     - Covers
   * - ``tb_registers``
     - every register's reset value, full and partial writes, read-only and
       unmapped addresses, ``IRQ_STATUS`` events on both ``clk`` phases and
       their clear, an event in the cycle of its clear, read and write of one
       register in the same cycle, B and R ready held high or random, each
       reset alone at its minimum length from both phases with traffic
       running, the ready stall during ``rst_n``, the first access after each
       reset, and both resets at random times
   * - ``tb_sequencer``
     - step order, start gaps, owner and clock enable during each step and
       the enable tail, overrun, busy while a correction waits, the latency
       count and the previous-frame flag
   * - ``tb_top``, ``frames``
     - two frames through every unit with box fields of 65, with ``LATENCY``
       checked against the port timing, the box sizes at the peak, the
       estimate of a known shift, an overrun, the warp clock stopping when
       idle, warp output line counts, and the first ``s_ana`` beat that counts
       after ``rst_n``
   * - ``tb_top``, ``boxes``
     - box fields 0, 1, 2, 63, 64, 65 and 127 and a reserved bit, as read back
       and as latched for the peak
   * - ``tb_top``, ``frame_stop``
     - a frame shorter than its regions, busy until the next frame start,
       which ends it with the unfinished rows zero in the tile, counted as
       skipped with ``CTRL.ENABLE`` at 1 and not counted at 0
   * - ``tb_top``, ``restart_edge``
     - a frame start sampled at each edge from T - 2 to T + 2 around the
       ``m_corr`` transfer at T, skipped up to T and accepted from T + 1

``tests/formal/control/run.sh`` checks the top's own logic against a reference
copy of the control RTL (``snapshot.py`` makes it from a commit, with the
suffix ``_reference`` on every module). The units, the SRAM macros and the
clock gate cell are replaced by stand-ins with ports only, so both copies get
the same free outputs from them, and every top output and every stand-in input
is compared in every cycle. It is a bounded check from reset with free inputs
(SBY, ``abc bmc3``, 30 cycles), and the same script runs it on a copy whose
bank 7 keeps the transform through the peak step, and on a copy that latches
the raw box fields for the peak, and both must fail. With
multiclock off, ``axil_clk`` is tied to ``clk`` in the miter, so registers of
both domains step on every cycle of the check. The restructure touched no
``axil_clk`` register.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Change against the reference
     - Check
     - Result
   * - owner copies per bank, ``owner_next``, registered ``arm``
     - ``equal``, 30 cycles
     - pass, 35 min
   * - same, bank 7 broken
     - ``broken``
     - fails at step 24, on a stand-in input
   * - owner copies per bank, ``owner_next``, registered ``arm``
     - ``tests/trace/compare_ports.sh`` against the version before
     - port traces identical in all 6 testbench runs
   * - box sizes latched for the peak as ((field - 1) mod 64) + 1
     - ``equal``, with the reference's fields mapped at the peak inputs
     - pass, 35 min
   * - same, the raw fields latched again
     - ``raw_box``
     - fails at step 9, on the box sizes

