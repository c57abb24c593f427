.. ============================================================================
.. units.rst : rodeo-rfc unit boundaries
.. ============================================================================

=====================
rodeo-rfc unit design
=====================

1 Conventions
=============

Every unit below is one module in one file under ``rtl/``. All units except
the APB bridge run on ``clk`` and take ``rst``, the core reset from the reset
synchronizer, active high and synchronous. A signal named ``*_valid`` is a
one-cycle strobe with no back-pressure unless a ``*_ready`` or ``*_done`` is
listed. Port widths are given in brackets. The instance names are those of
the top level ``rodeo_rfc``.

2 Units and their boundaries
============================

2.1 Input, ``u_input`` (``rfc_input``)
--------------------------------------

Registers the FFT and decision ports at the pins and keeps the symbol count.

Outputs, each from a flop:

- ``tone_valid``, ``tone_data[83:0]``, ``tone_index[13:0]``,
  ``tone_sym[1:0]``, ``tone_start`` (first tone of a symbol),
  ``tone_stamp[7:0]`` (low bits of a free-running cycle counter at the edge
  the tone was accepted).
- ``dec_valid``, ``dec_d[23:0]``, ``dec_index[13:0]``. A decision taken at
  an edge where ``fft_tready`` is 0 is discarded here.
- ``fft_tready``, ``dec_tready`` to the ports.

Inputs: ``ready`` (sweep done), ``rst``.

2.2 Weight unit, ``u_weight`` (``rfc_weight``)
----------------------------------------------

The tone path from the input register to the FEQ pins (cycles 1 to 7). It
drives port 0 of the two weight banks and receives the read word in cycle 3
from the register beside the macro. It raises ``stale_inc`` for each stale
read. The condition on ``ADAPT_EN`` is formed in cycle 1 from
``adapt_hist[2:0]`` of the register file (``ADAPT_EN`` of the newest symbol
in bit 0 and of the two before it above), where the newest symbol is the
tone's own, and it travels with the tone to the check in cycle 3.

2.3 Delay line, ``u_delay`` (``rfc_delay_line``)
------------------------------------------------

Holds the two ``fakeregfile_128x64`` wrappers, the window, the decision
queue and the matcher of section 5.1 of the specification. Each entry is
written to both wrappers at one address, with the setting of its symbol
(``tone_setting[19:0]``) in the high word. The low wrapper holds the tone
index and the accept edge and is read into a window of ten registers ahead
of the matcher. The high wrapper is read in the cycle before its entry
retires. Output is the retire stream, at most one entry a cycle:

- ``ret_valid``, ``ret_matched``, ``ret_y[83:0]``, ``ret_d[23:0]``,
  ``ret_index[13:0]``, ``ret_sym[1:0]``, ``ret_setting[19:0]``.
- ``missing_inc``, ``dropped_inc`` to the register file.

The matcher's step for port edge ``c`` is taken at edge ``c + 1``, because
the decision port register delays every decision by one cycle. The step is
worked out one cycle earlier from the window and the decision queue and held
in a register. That register sets the high wrapper's read address and the
window's fill, so the comparisons never reach a read pin of either macro.

2.4 Residual, ``u_residual`` (``rfc_residual``)
-----------------------------------------------

Reads the channel vector through port 0 of the channel banks at each group
run, forms ``e`` in three stages (products, rounding add, saturation) and
passes the retire stream on with a fixed latency:
``res_valid``, ``res_matched``, ``res_e[59:0]`` (``e0, e1, e2``, each re in
the low 10 bits), ``res_index[13:0]``, ``res_sym[1:0]``,
``res_setting[19:0]`` (the entry's ``ret_setting``).

2.5 Covariance, ``u_covariance`` (``rfc_covariance``)
-----------------------------------------------------

The outer-product array and the accumulator ``u_accum`` (``rfc_accum``),
with group open and close. Output, after repeater registers toward the
corner: ``sum_valid``, ``sum_data[215:0]`` (word layout of the covariance
memory), ``sum_group[8:0]``, ``sum_sym[1:0]``, ``sum_setting[19:0]`` (the
setting of the group's symbol, taken at its first entry). Only groups with a
matched entry are sent.

2.6 Merge, ``u_merge`` (``rfc_merge``)
--------------------------------------

Takes the group sums with their ``sum_setting``, whose ``ADAPT_EN`` and
``FORGET`` it uses, updates the covariance bank through its port 0 with
``LOAD`` of the same setting in bits 231:216 of the word, and pushes
``q_push``, ``q_group[8:0]``, ``q_sym[1:0]`` into the solver queue, which
answers ``q_full``. Raises ``overrun_inc``.

2.7 Scheduler, ``u_sched`` (``rfc_solver_sched``)
-------------------------------------------------

The 128-entry solver queue and lane dispatch. Each lane ``i`` gets
``lane_start[i]``, ``lane_group[9*i +: 9]``, ``lane_sym[2*i +: 2]`` and
answers ``lane_busy[i]``. The scheduler also routes the lanes' memory
requests: one covariance read, one channel read and one weight write at a
time, to port 1 of the covariance banks, port 2 of the channel banks and
port 1 of the weight banks, and returns the read data and a done strobe to
the lane that asked.

2.8 Solver lane, ``u_lane[i]`` (``rfc_solver_lane``)
----------------------------------------------------

Solves one group (section 5.6 of the specification) in 69 cycles from the
arrival of its covariance word to its weight write. It is started by
``start`` with ``start_sym`` and answers ``busy``; the scheduler keeps the
group of each lane and addresses the memories for it. Its
memory ports are request and done pairs: ``cov_req`` / ``cov_done`` with
``cov_data[231:0]``, ``ch_req`` / ``ch_done`` with ``ch_data[95:0]``,
``wt_req`` / ``wt_done`` with ``wt_data[102:0]``, all for its own group.
It registers ``LOAD`` from bits 231:216 of the covariance word at
``cov_done`` and raises ``pivot_inc``.

2.9 Register file, ``u_regs`` (``rfc_regs``)
--------------------------------------------

The core side of the register map. It takes one request at a time from the
crossing (``req_valid``, ``req_write``, ``req_addr[11:2]``,
``req_wdata[31:0]``, plus the three staged channel words) and answers
``ack_valid``, ``ack_rdata[31:0]``, ``ack_err`` once the access is done. It
keeps ``CTRL``, the setting copied at each symbol's first tone, the
counters and ``STATUS``, and drives port 1 of the channel banks and port 2
of the weight banks. It gives every tone its symbol's setting on
``tone_setting[19:0]`` (``LOAD`` in 19:4, ``FORGET`` in 3:1, ``ADAPT_EN`` in
bit 0), in the tone's own cycle, and ``adapt_hist[2:0]`` to the weight
unit. With ``LANES`` of 2 or 3 bit 2 of ``adapt_hist`` is 0.

2.10 APB bridge, ``u_apb`` (``rfc_apb_bridge``)
-----------------------------------------------

The APB slave on ``pclk``, the channel staging words, the request and
acknowledge crossing (a toggle each way through ``rfc_sync``) and the
core-ready synchronizer.

2.11 Sweep, ``u_sweep`` (``rfc_sweep``)
---------------------------------------

Counts 256 cycles after the core reset, drives a write of every address of
every single-port bank, and then raises ``ready``. ``sweep`` is high while
it runs.

3 Wrappers
==========

The memories, clock gates and synchronizers stand behind the wrappers
listed below.

======================  ======================================================
Wrapper                 Content
======================  ======================================================
``rfc_sram_sp``         ``WIDTH / 128`` ``fakeram_256x128`` macros sharing one
                        address, a fixed-priority arbiter of three request
                        ports, the holding register for ports 1 and 2, and the
                        read register beside the macro. The sweep overrides
                        all ports.
``rfc_sram_2p``         one ``fakeregfile_128x64`` with its write and read
                        ports on ``clk``
``rfc_clock_gate``      the kit's integrated clock gate, test enable on
                        ``scan_en``
``rfc_sync``            a two-flop synchronizer
``rfc_reset_sync``      a two-flop reset synchronizer with the ``scan_mode``
                        bypass
======================  ======================================================

``rfc_sram_sp`` holds one memory of two banks, selected by bit 0 of the
group, so it contains ``2 * WIDTH / 128`` macros. Each bank has its own
arbiter, so requests to different banks are served in the same cycle. For each
port ``k`` of 0 to 2 it has ``pK_req``, ``pK_we``, ``pK_group[8:0]``,
``pK_wdata[WIDTH-1:0]``, ``pK_done``, ``pK_rvalid`` and ``pK_rdata[WIDTH-1:0]``.
A requester holds ``pK_req`` and its group and data until the one-cycle
``pK_done``. The macro takes the access at the clock edge that ends the
``pK_done`` cycle. For a read, its output is captured in the register beside
the macro at the next edge, so ``pK_rvalid`` and ``pK_rdata`` are valid two
cycles after ``pK_done``. Port 0 is served in the cycle of its request and never
waits. Ports 1 and 2 pass through a holding register beside the macro, so
their ``pK_done`` comes one cycle after the request at the earliest. The
inputs ``sweep``, ``sweep_addr[7:0]`` and ``sweep_wdata[WIDTH-1:0]`` write
both banks at once and override all ports. The parameters ``USED``,
``READS`` and ``WRITES`` give the bits of the word in use and the ports that
read or write, so no register is kept that serves nothing.
