Windhover-BHA unit interfaces
=============================

The block is built from eight units and a handful of wrappers. This page
gives the signals between them, so that each unit can be built and tested
on its own. Every module name carries the prefix ``whb_``: instance
``u_correlator`` is module ``whb_correlator`` in rtl/whb_correlator.sv, and
the wrapper ``clock_gate`` is module ``whb_clock_gate``. Every unit has
``clk`` (clk_core) and ``rst_n`` (``core_rst_n``), and every unit with a clock
gate has ``test_scan_en``. All signals are in the clk_core domain unless the table says
otherwise, all resets are active low, and a "pulse" is high for exactly one
cycle.

Data flow
---------

u_ctrl registers the samples at the west pins (edge 0) and counts them. The
registered samples go to u_detector and u_correlator. u_detector marks dwell
boundaries, u_correlator finds headers and, after each dwell, estimates the
frequency of its strongest peak. u_logger joins both into a record and a
signature. u_search keeps the signatures and searches them for the hopping
period. u_events puts the events of every unit onto the event bus. u_apb
carries APB transfers into u_ctrl, which holds the register map. u_bist
tests the ten memories through their wrappers.

Wrappers
--------

==================== ===============================================================
Module               Ports and behaviour
==================== ===============================================================
clock_gate           ``clk``, ``enable``, ``test_enable`` in, ``gated_clk`` out.
                     One sg13g2_slgcp_1 (GATE = enable, SCE = test_enable).
sync_bit             ``clk``, ``rst_n``, ``d`` in, ``q`` out. Two flip-flops,
                     parameter ``RESET_VALUE``.
reset_sync           ``clk``, ``rst_n`` (the port), ``test_mode`` in, ``rst_n_out``
                     out. Asynchronous assertion, release after two edges, bypassed
                     by test_mode. Used for presetn.
core_reset           ``clk``, ``rst_n`` (the port), ``test_mode`` in,
                     ``early_rst_n`` and ``core_rst_n`` out. Both assertion and
                     release pass two synchronizer flip-flops; ``early_rst_n`` is
                     their output and ``core_rst_n`` follows it one edge later, so
                     the event registers clear one cycle before the rest of the core
                     is reset asynchronously. With test_mode both follow the port.
sram_512x32,         ``clk``, ``rst_n``; functional ``men``, ``wen``, ``ren``,
sram_512x16          ``addr[8:0]``, ``wdata`` in, ``rdata`` out; BIST ``bist_en``,
                     ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr[8:0]``,
                     ``bist_wdata``, ``bist_expect``, ``bist_compare`` in,
                     ``bist_error`` out; ``busy`` out. Every macro input is
                     registered in the wrapper and the read data is registered at the
                     macro, so read data appears three cycles after the request
                     (request in cycle 0, ``rdata`` valid in cycle 3). ``busy`` is the
                     registered A_MEN. ``bist_error`` is a registered compare of
                     ``rdata`` with ``bist_expect`` where ``bist_compare`` is high
                     (the caller aligns both with ``rdata``). A_DLY is tied high and
                     every bit-mask bit is 1.
==================== ===============================================================

Units
-----

u_ctrl
~~~~~~

Inputs: ``s_axis_tvalid``, ``s_axis_tdata``, the core side of u_apb
(``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``), the
status of every unit and the window answers. Outputs: ``smp_valid``,
``smp_i[7:0]``, ``smp_q[7:0]`` and ``smp_time[39:0]`` (registered at edge 0,
``smp_time`` is the timestamp of the registered sample), every configuration
field, the command pulses, ``reg_ack`` (pulse), ``reg_rdata[31:0]``,
``reg_error``, the window requests and ``irq_core`` (level). ``reg_req`` is a
level: if it falls before ``reg_ack``, u_ctrl drops the access and withdraws
its window request.

u_detector
~~~~~~~~~~

Inputs: the samples, ``enable`` (CTRL.ENABLE), ``shift[2:0]`` (DETCFG).
Outputs:

============================ ======================================================
Signal                       Meaning
============================ ======================================================
bnd_valid                    pulse, a dwell starts at ``bnd_time[39:0]``
bnd_close                    with bnd_valid: a dwell ended here (0 for the first
                             dwell after ENABLE rises)
dwell_start[39:0]            with bnd_close: start of the dwell that ended
dwell_length[23:0]           its length in symbols, saturating
dwell_power[11:0]            its mean power, floating
evt_dwell_valid, _data[63:0] DWELL event, only at detected boundaries
============================ ======================================================

u_correlator
~~~~~~~~~~~~

Inputs: the samples, ``enable`` (CTRL.CORR_ENABLE), ``threshold[19:0]``,
the REF write port (``ref_we``, ``ref_addr[4:0]``, ``ref_wdata[31:0]``) and
``bnd_valid``, ``bnd_close`` and ``bnd_time`` from u_detector. Outputs:
``ref_rdata[31:0]`` (word ``ref_addr``), ``det_valid`` and ``det_data[63:0]``
(the DETECT event, registered at edge 9), and one summary per closed dwell:
``peak_valid`` (pulse), ``peak_metric[19:0]``, ``peak_time[39:0]``,
``peak_freq[15:0]`` and ``peak_seen`` (a DETECT event in the dwell).
``peak_valid`` follows every ``bnd_valid`` with ``bnd_close`` exactly once,
in order, within 200 cycles, whether or not the correlator is enabled. A
dwell contains the metrics of the symbols from its start timestamp up to
the next start timestamp.

Each of the ten segments stores its own 54 reference parts, written from
the REF port, and the addressed word is read back along the segment chain.
``ref_rdata`` stays combinational from ``ref_addr``, because u_ctrl reads
it one cycle after it loads the address. After a REF write every segment
counts its negative parts again, one tap per cycle, which takes 27 cycles
and ends well inside the fill hold-off. A segment sum lies within ±108, so
the squares are 14 bits and their ten-way sum 18 bits.

u_logger
~~~~~~~~

Inputs: the closed-dwell fields of u_detector, the peak summary of
u_correlator, ``cmd_release``, ``cmd_flush``, ``drops_clear`` (pulses), the
record window request (``rec_req`` level, ``rec_addr[10:0]`` = record and
word), ``bist_stop`` (level) and ``bist_clear`` (pulse). Outputs:
``rec_ack`` (pulse) with ``rec_rdata[31:0]``, ``sig_valid`` (pulse) with
``sig_data[15:0]``, ``evt_drop_valid`` with ``evt_drop_data[63:0]``,
``read_held``, ``read_bank``, ``read_count[9:0]``, ``write_count[9:0]``,
``flush_pending``, ``drops[23:0]``, ``bank_ready_pulse``, ``drop_pulse``.
It holds the eight sram_512x32 wrappers and takes the BIST buses for them.

u_search
~~~~~~~~

Parameter ``LANES``. Inputs: ``sig_valid`` and ``sig_data``, ``cmd_start``,
``tolerance[15:0]``, ``min_pairs[15:0]``, the window request (``win_req``
level, ``win_sel`` = 0 signature or 1 schedule, ``win_addr[8:0]``),
``bist_stop`` and ``bist_clear``. Outputs: ``win_ack`` (pulse) with
``win_rdata[15:0]``, ``busy``, ``schedule_valid``, ``result_period[9:0]``,
``result_found``, ``result_done``, ``done_pulse``, ``evt_period_valid`` with
``evt_period_data[63:0]`` (PERIOD or NO_PERIOD). It holds the two
sram_512x16 wrappers.

u_events
~~~~~~~~

Inputs: ``early_rst_n`` (synchronous clear of ``evt_valid`` and
``evt_data``), ``det_valid`` and ``det_data``, and the queued sources
``evt_dwell``, ``evt_drop``, ``evt_period`` (valid and data each). Outputs:
``evt_valid``, ``evt_data[63:0]``, ``lost_count[15:0]`` and
``overflow_pulse``. The detection slot registers ``det_*`` at edge 10, and
the event registers launch it at edge 11.

u_apb
~~~~~

The APB ports on pclk, ``presetn`` after its reset_sync, ``clk_core`` and
``core_rst_n``. It runs the four-phase request and acknowledge handshake
between the pclk side and the core side, and drives the core side of
u_ctrl. It also synchronizes ``irq_core`` and the core reset state into pclk.

u_bist
~~~~~~

Inputs: ``start_cmd`` (COMMAND.BIST_START), ``test_bist_start`` (the port,
synchronized inside), ``pause[15:0]``, the ten ``busy`` and ``bist_error``
bits. Outputs: ``bist_stop`` (level, from the start to one cycle after
``bist_clear``), ``bist_clear`` (pulse at the end), the BIST buses to the
wrappers (``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``,
``bist_addr[8:0]``, ``bist_wdata[31:0]``, ``bist_expect[31:0]``,
``bist_compare``; the 16-bit wrappers take bits [15:0]), ``busy``,
``done``, ``fail``, ``fail_map[9:0]``, ``first_addr[8:0]``,
``first_macro[3:0]`` and ``done_pulse``. Macro indices are as in BISTST.
