==============================================================================
Acquisition bank: interface
==============================================================================

1 Overview
==========

The acquisition bank is seen through four interfaces in three clock domains. Registers and the
interrupt are on APB4 in ``apb_pclk``. Front-end samples arrive in ``fe_clk``. Detection records
leave on a valid/ready link in ``core_clk``. Scan has its own pins. The partition ``acq_part`` is
seen by the top through its load bus, reference, pass, readout and scan ports, all in
``core_clk``.

Function, formats and the acquisition sequence are specified in ``doc/plan.rst``. Package
constants are written as ``acq_pkg::NAME``. Cycles are ``core_clk`` cycles where not stated, and
figures that depend on LANES are given at LANES = 8.

2 Top ports
===========

The table lists the ports of ``acq_top``. Every functional output is driven by a register, and
the clock column gives the clock that launches or samples the port.

================  =====  =====  ==========  =============================================================
Port              Dir    Width  Clock       Description
================  =====  =====  ==========  =============================================================
core_clk          in     1                  core clock, 115 MHz
core_rst_n        in     1                  core reset, asynchronous, active low
apb_pclk          in     1                  APB clock, 50 MHz
apb_presetn       in     1                  APB reset, asynchronous, active low
apb_psel          in     1      apb_pclk    APB4 select
apb_penable       in     1      apb_pclk    APB4 enable, not decoded (section 3.1)
apb_pwrite        in     1      apb_pclk    1 for a write
apb_paddr         in     12     apb_pclk    byte address, bits 1:0 ignored
apb_pwdata        in     32     apb_pclk    write data
apb_pstrb         in     4      apb_pclk    byte write strobes, honoured
apb_pprot         in     3      apb_pclk    ignored
apb_prdata        out    32     apb_pclk    read data
apb_pready        out    1      apb_pclk    low for wait states while an access crosses
apb_pslverr       out    1      apb_pclk    1 only for an access refused by a core reset
irq               out    1      apb_pclk    interrupt, level, active high
fe_clk            in     1                  front-end clock, 24.576 MHz
fe_rst_n          in     1                  front-end reset, asynchronous, active low
fe_valid          in     1      fe_clk      one sample in every cycle in which it is high
fe_i              in     8      fe_clk      sample I, two's complement
fe_q              in     8      fe_clk      sample Q, two's complement
det_valid         out    1      core_clk    a record is offered
det_ready         in     1      core_clk    the demodulator takes the record
det_data          out    48     core_clk    record (section 6)
scan_mode         in     1                  0 in ``func``, 1 in ``shift``, static
scan_en           in     1                  0 in ``func``, 1 in ``shift``, static
scan_in           in     12     per chain   chain inputs (plan, section 8.3)
scan_out          out    12     per chain   chain outputs
================  =====  =====  ==========  =============================================================

3 Registers
===========

3.1 APB access
--------------

The slave follows APB4 with 32-bit data. It starts an access in the first cycle in which
``apb_psel`` is 1, the setup phase, and takes the address, write data and strobes in that cycle.
``apb_penable`` is not decoded and ``apb_pprot`` is ignored. A master must hold ``apb_psel``,
``apb_paddr``, ``apb_pwrite``, ``apb_pwdata`` and ``apb_pstrb`` stable until ``apb_pready``, as
APB4 requires.

Every register lives in ``core_clk``. An access crosses to it with a four-phase request and
acknowledge over held address, write data, strobes and read data, and is performed in one core
cycle, called its commit cycle below. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are
registered, and ``apb_pready`` is 1 for one cycle at the end of every access and 0 at all other
times. At the nominal clocks an access that finds the handshake idle has 4 or 5 wait states. An
access with three or more idle ``apb_pclk`` cycles before its setup phase finds the handshake idle,
and any other access has 4 to 7. An access whose setup phase directly follows the previous
access's ``apb_pready`` finds the handshake still returning to idle and has 5 to 7. A master must
not rely on any count.

A write changes only the bytes whose ``apb_pstrb`` bit is set. A read has no side effect. Bits
that the map below does not list read 0 and ignore writes. A write to a read-only field is
ignored. An unmapped offset (``0x090`` to ``0xFFC``) reads 0 and ignores writes. All of these
complete with ``apb_pslverr = 0``. ``apb_prdata`` is 0 for a write.

``apb_pslverr`` is 1 only for an access refused because of a core reset, and ``apb_prdata`` is then
0. An access made while the APB half sees the core in reset completes in the cycle after its setup
phase, with no wait state. An access in flight when the APB half sees the core reset ends the same
way, and where the acknowledge and the reset reach the APB half at the same edge the refusal wins.
Section 9 gives when the APB half sees the reset.

APB accesses are served one at a time and commit in the core in the order issued. A read returns
the register as it stands in its commit cycle, all 32 bits together.

3.2 Register map
----------------

The table lists every field. Access is RO (read only), WO (write only, reads 0), RW, or W1C (write
1 to clear). Reset values are those after ``core_rst_n``, and ``apb_presetn`` does not change any
register. Signed fields are two's complement.

======  ==============  =======  ======  ==========  ======================================================
Offset  Register        Bits     Access  Reset       Field
======  ==============  =======  ======  ==========  ======================================================
0x000   ID              [31:0]   RO      0x41435132  identification, "ACQ2" in ASCII
0x004   CTRL            [0]      WO      0           START: 1 starts an acquisition
0x004   CTRL            [1]      WO      0           ABORT: 1 ends the acquisition in progress
0x008   STATUS          [0]      RO      0           BUSY: set by an accepted START, cleared when the acquisition ends
0x008   STATUS          [1]      W1C     0           DONE: the eighth record was accepted
0x008   STATUS          [2]      W1C     0           ERROR: the acquisition ended with an error. Clearing it also clears ERR_CODE
0x008   STATUS          [7:4]    RO      0           ERR_CODE: code of that error (section 3.3)
0x008   STATUS          [8]      W1C     0           START_IGNORED: a START arrived while BUSY
0x008   STATUS          [9]      W1C     0           SAMPLE_OVERRUN: an accepted sample carried the overrun flag
0x00C   IRQ_ENABLE      [0]      RW      0           interrupt on DONE
0x00C   IRQ_ENABLE      [1]      RW      0           interrupt on ERROR
0x00C   IRQ_ENABLE      [2]      RW      0           interrupt on SAMPLE_OVERRUN
0x010   ACQ_CONFIG      [2:0]    RW      0           avg_shift: 2^avg_shift sweeps are averaged
0x010   ACQ_CONFIG      [4]      RW      0           ref_kind: 0 LFSR, 1 Costas
0x010   ACQ_CONFIG      [13:8]   RW      0           mag_shift: right shift of I^2 + Q^2
0x010   ACQ_CONFIG      [19:16]  RW      8           scale_count: local scales run in each partition, 1 to 8
0x010   ACQ_CONFIG      [29:24]  RW      GROUPS      group_count: groups run per scale, 1 to ``acq_pkg::GROUPS`` (32 at LANES = 8)
0x014   LOOKBACK        [11:2]   RW      0           samples before the start to the window origin, multiple of 4, 0 to 2,044
0x018   SWEEP_STRIDE    [15:2]   RW      0x400       samples between the windows of consecutive sweeps, multiple of 4
0x01C   TAU_FIRST       [26:0]   RW      0x10000     pointer start of global scale 0 in an acquisition's last sweep, unsigned 11.16
0x020   STEP_BASE       [16:0]   RW      0x10000     pointer step of global scale 0, unsigned 1.16
0x024   STEP_INC        [15:0]   RW      0           step added per global scale, signed, 2^-16
0x028   DRIFT_BASE      [23:0]   RW      0           pointer start moved per sweep for global scale 0, signed, 2^-16
0x02C   DRIFT_INC       [23:0]   RW      0           drift added per global scale, signed, 2^-16
0x030   ROTATION_BASE   [15:0]   RW      0           carrier rotation per interpolated sample of global scale 0, 2^-16 cycle
0x034   ROTATION_INC    [15:0]   RW      0           rotation added per global scale, modulo 2^16
0x038   LFSR_TAPS       [15:0]   RW      0x0500      LFSR taps, bit j taps stage j + 1 (reset: stages 11 and 9)
0x03C   LFSR_SEED       [15:0]   RW      0x0001      LFSR seed, loaded at every pass
0x040   COSTAS_HOP0     [15:0]   RW      0           Costas phase increment for samples 0 to 63, 2^-16 cycle
0x044   COSTAS_HOP1     [15:0]   RW      0           Costas phase increment for samples 64 to 127, 2^-16 cycle
0x048   COSTAS_HOP2     [15:0]   RW      0           Costas phase increment for samples 128 to 191, 2^-16 cycle
0x04C   COSTAS_HOP3     [15:0]   RW      0           Costas phase increment for samples 192 to 255, 2^-16 cycle
0x050   COSTAS_HOP4     [15:0]   RW      0           Costas phase increment for samples 256 to 319, 2^-16 cycle
0x054   COSTAS_HOP5     [15:0]   RW      0           Costas phase increment for samples 320 to 383, 2^-16 cycle
0x058   COSTAS_HOP6     [15:0]   RW      0           Costas phase increment for samples 384 to 447, 2^-16 cycle
0x05C   COSTAS_HOP7     [15:0]   RW      0           Costas phase increment for samples 448 to 511, 2^-16 cycle
0x060   COSTAS_HOP8     [15:0]   RW      0           Costas phase increment for samples 512 to 575, 2^-16 cycle
0x064   COSTAS_HOP9     [15:0]   RW      0           Costas phase increment for samples 576 to 639, 2^-16 cycle
0x068   COSTAS_HOP10    [15:0]   RW      0           Costas phase increment for samples 640 to 703, 2^-16 cycle
0x06C   COSTAS_HOP11    [15:0]   RW      0           Costas phase increment for samples 704 to 767, 2^-16 cycle
0x070   COSTAS_HOP12    [15:0]   RW      0           Costas phase increment for samples 768 to 831, 2^-16 cycle
0x074   COSTAS_HOP13    [15:0]   RW      0           Costas phase increment for samples 832 to 895, 2^-16 cycle
0x078   COSTAS_HOP14    [15:0]   RW      0           Costas phase increment for samples 896 to 959, 2^-16 cycle
0x07C   COSTAS_HOP15    [15:0]   RW      0           Costas phase increment for samples 960 to 1,023, 2^-16 cycle
0x080   SAMPLE_COUNT    [31:0]   RO      0           samples written to the ring since the core reset, wrapping
0x084   SWEEP_CYCLES    [31:0]   RO      0           length of the last completed sweep in cycles (section 5)
0x088   SWEEP_INDEX     [31:0]   RO      0           sweeps completed in the current or last acquisition, cleared by an accepted START
0x08C   WINDOW_START    [31:0]   RO      0           W_i of the current or last sweep (section 5)
======  ==============  =======  ======  ==========  ======================================================

The last character of ID counts the layout revisions that change the block's function. Release
1.3 reads ``0x41435131`` ("ACQ1"), and release 1.4, whose interrupt source ``SAMPLE_OVERRUN`` was
added in metal alone, reads ``0x41435132`` ("ACQ2"). Software that needs the third interrupt source
reads ID first.

At LANES = 8 the reset value of ACQ_CONFIG reads ``0x20080000``. An accepted START copies every
configuration register into working registers, so a write made during an acquisition takes effect
at the next accepted START. What START does to the status bits is given in section 5.

LOOKBACK holds values up to 4,092. With a value above 2,044 the first sweep's window can begin
outside the ring, and that sweep's ``OVERWRITTEN`` test decides (plan, section 4.2). From 2,052 up
the acquisition always ends with ``OVERWRITTEN``.

3.3 Error codes
---------------

The table lists the values of ``STATUS.ERR_CODE`` and where each is raised. The start checks run
in the order given in the plan, section 4.1, and the first that fails is reported.

=====  ==============  ==========================================================================
Code   Name            Raised
=====  ==============  ==========================================================================
0      NONE            no error
1      POINTER_RANGE   start check 4: a pointer would leave the window
2      SPAN_NOT_VALID  start check 5: ``SAMPLE_COUNT < lookback``
3      LFSR_ILLEGAL    start check 2: taps 0, or an all-ones seed
4      OVERWRITTEN     at a sweep's ring-write hold: ``SAMPLE_COUNT - W_i > 2048``
5      ABORTED         ABORT while BUSY
6      CONFIG          start check 1: scale_count or group_count out of range
7      STEP_RANGE      start check 3: a step of 0 or less, or above ``STEP_MAX``
=====  ==============  ==========================================================================

A start that fails a check computes nothing and sends no record. An error ends the acquisition
with ``BUSY = 0``, ``ERROR = 1`` and the code, all three set at the same edge.

3.4 Interrupt
-------------

``irq`` is a registered level in ``apb_pclk``::

    irq = (STATUS.DONE and IRQ_ENABLE[0]) or (STATUS.ERROR and IRQ_ENABLE[1])
          or (STATUS.SAMPLE_OVERRUN and IRQ_ENABLE[2])

The three sources are alike. The condition is registered in the core and carried to ``apb_pclk`` through a two-flop
synchroniser, so ``irq`` follows a change of STATUS or IRQ_ENABLE one ``core_clk`` cycle and two
``apb_pclk`` edges later. It is cleared by writing 1 to the status bit or 0 to the enable. ``irq``
is 0 while ``apb_presetn`` is low and falls two ``apb_pclk`` edges after ``core_rst_n`` goes low.

4 Sample input
==============

A sample is taken at a rising edge of ``fe_clk`` at which ``fe_valid`` is 1 and the front-end half
of the sample handshake is idle. The half then holds ``{overrun, fe_q, fe_i}`` and raises its
request. The core half writes the held sample to the ring when ring writes are not held, then
acknowledges, and the front-end half is idle again once it has seen the acknowledge fall. At the
nominal clocks one handshake takes 6 ``fe_clk`` cycles, so the input takes at most one sample in 6
``fe_clk`` cycles. A sample presented while the half is busy is dropped, and the next sample taken
carries the overrun flag. When the core writes a flagged sample it sets ``STATUS.SAMPLE_OVERRUN``
one cycle after the write.
Several drops in a row give one flag.

The core writes the sample of index ``n = SAMPLE_COUNT`` to ring bank ``n % 4`` at address
``(n / 4) % 512`` and increments ``SAMPLE_COUNT`` at the same edge. Ring writes are held while a
sweep copies its window, for at most 515 core cycles (4.5 us, plan, section 4.2), and a sample that
arrives then waits in the handshake. At the nominal 48 ksps (one sample in 512 ``fe_clk`` cycles)
no sample is dropped.

5 Acquisition at the registers
==============================

Software writes the configuration registers and then 1 to ``CTRL.START``. START and ABORT act one
core cycle after the commit cycle of their write, and each is judged against BUSY in the commit
cycle. An ABORT also needs BUSY still at 1 in the cycle in which it acts. A START that finds BUSY
at 0 is accepted, and at the edge that ends the next cycle BUSY rises and DONE, ERROR, ERR_CODE
and SWEEP_INDEX are cleared. START_IGNORED and SAMPLE_OVERRUN keep their values.

The sequencer then runs the start checks of the plan, section 4.1. For a configuration that passes
check 1 they end 78 + 3*avg_shift cycles after the commit cycle, and for one that fails check 1,
74 + 3*avg_shift to 80 + 3*avg_shift cycles after it. A failing check sets ERROR at the end of
that cycle. In the next cycle the sequencer's registered copy of ``SAMPLE_COUNT``, which lags the register by one cycle, is read once for check 5 and for the origin, and unless check 5 fails ``WINDOW_START`` takes ``W_0`` at the end of that cycle. When
sweep ``i`` ends, ``SWEEP_CYCLES`` takes its length, ``SWEEP_INDEX`` takes ``i + 1`` and, for a
later sweep, ``WINDOW_START`` takes ``W_(i+1)``, all at the same edge. A START that fails a check,
or that is ignored while BUSY, leaves ``WINDOW_START`` unchanged.

``SWEEP_CYCLES`` is ``b - a + 1``, where ``a`` is the cycle in which configuration word 0 of the
sweep is at the partition ``ld_`` ports and ``b`` is the cycle in which the last partition's
``seq_done`` is at its ports. The plan, section 6.6, gives its value.

After the last sweep the top reads the maps and sends eight records. DONE rises and BUSY falls at
the ``core_clk`` edge at which the eighth record is transferred, and ``irq`` follows as section 3.4
gives. An error ends the acquisition at any of these steps with the code of section 3.3.

A successful acquisition always sends exactly eight records. An acquisition that ends with an
error sends none after the error, and one that fails a start check sends none at all.

6 Detection link
================

A record is transferred at a rising edge of ``core_clk`` at which ``det_valid`` and ``det_ready``
are both 1. ``det_valid`` stays 1 and ``det_data`` stays unchanged until the record is transferred.
``det_ready`` may be 1 at any time, and a cycle in which it is 1 while ``det_valid`` is 0 has no
effect. Each record after the first is offered in the cycle after the previous one is
transferred. ``det_data`` holds no defined value while ``det_valid`` is 0. The table gives the
record.

========  ============  ============================================================================
Bits      Field         Value
========  ============  ============================================================================
[47:45]   rank          0 to 7, 0 for the strongest cell, records leave in rank order
[44:40]   scale         global scale ``8*p + s`` of the cell
[39:32]   delay         delay of the cell, 0 to 255
[31:16]   value         the averaged map cell
[15:0]    window_start  ``W_i[15:0]`` of the acquisition's last sweep (``i = N-1``)
========  ============  ============================================================================

Equal values keep the lower global scale first, then the lower delay.

7 Partition ports
=================

7.1 Port list
-------------

The table lists the ports of ``acq_part``. All are in ``clk`` (``core_clk``). Every output is
registered, and every input is captured by a register before any logic.

===============  =====  =====  ================================================================
Port             Dir    Width  Description
===============  =====  =====  ================================================================
clk              in     1      core_clk
rst_n            in     1      raw core reset, synchronised inside the partition
part_id          in     2      partition number, tied at the top
ld_valid         in     1      load-bus beat
ld_config        in     1      1 for a configuration word, 0 for a window beat
ld_address       in     9      window beat index k, or configuration word number
ld_data          in     64     beat data
ref_valid        in     1      high for the 1,024 samples of a pass
ref_first        in     1      with sample n = 0
ref_last         in     1      with sample n = 1,023
ref_i            in     4      reference I, two's complement
ref_q            in     4      reference Q, two's complement
seq_pass_valid   in     1      pass command
seq_pass_scale   in     3      local scale s, 0 to 7
seq_pass_group   in     GW     group g, 0 to ``GROUPS - 1``, GW = ``acq_pkg::GROUP_WIDTH``
seq_pass_last    in     1      last pass of the sweep
seq_abort        in     1      return to idle at once
seq_done         out    1      one-cycle pulse after the sweep's last map write
map_read_valid   in     1      readout request
map_read_scale   in     3      local scale of the cell
map_read_delay   in     8      delay of the cell
map_data_valid   out    1      readout data valid
map_data         out    16     the cell
scan_mode        in     1      as at the top
scan_en          in     1      as at the top
scan_in          in     2      chain inputs
scan_out         out    2      chain outputs, tied 0 in the RTL and stitched by the flow
===============  =====  =====  ================================================================

``seq_pass_group`` is ``acq_pkg::GROUP_WIDTH = $clog2(GROUPS)`` bits wide, 5 at LANES = 8. The
top's sequencer and partition stages carry 5 bits, which covers LANES 8 to 12. LANES 6 and 7 (43
and 37 groups) would need a sixth bit on the top's side as well.

7.2 Load bus
------------

A beat is a cycle in which ``ld_valid`` is 1 at the ports. Window beat ``k``
(``ld_config = 0``, ``ld_address = k``) writes ``ld_data[31:0]`` to the even window bank and
``ld_data[63:32]`` to the odd bank, both at address ``k``. Window sample ``x(4k+j)`` is
``ld_data[16j+15:16j]``, as ``{q[7:0], i[7:0]}``.

The top sends configuration words 0, 1 and 2 before every sweep's window beats. The table gives
their fields. Other configuration addresses are ignored.

==========  =======  =============  =======================================================
ld_address  Bits     Field          Meaning
==========  =======  =============  =======================================================
0           [31:0]   start_base     signed, 2^-16 samples, pointer start of global scale 0
0           [63:32]  start_inc      signed, 2^-16 samples, added per global scale
1           [16:0]   step_base      unsigned 1.16
1           [47:32]  step_inc       signed, 2^-16
2           [15:0]   rotation_base  2^-16 cycle per interpolated sample
2           [31:16]  rotation_inc   added per global scale, modulo 2^16
2           [37:32]  mag_shift      0 to 63
2           [42:40]  avg_shift      0 to 7
2           [48]     first_sweep    1: map cells are written, 0: added
==========  =======  =============  =======================================================

A beat or word at the ports in cycle ``c`` is taken if the pass engine is idle in cycle ``c + 1``,
that is with no pass command held, no pass streaming, no lane accumulating, the magnitude unit
idle and no map update in flight. Otherwise it is dropped and changes nothing. A beat that reaches
the ports in the same cycle as a pass command, or earlier, is taken. The top sends words and beats
only between sweeps, after every partition's ``seq_done``.

7.3 Pass framing
----------------

All times are at the partition ports, with the pass command in cycle ``t``. The package constant
``acq_pkg::PASS_LEAD`` is 17. The table gives the events of one pass ``(s, g)``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Cycle
   * - ``seq_pass_valid`` with scale, group and last
     - ``t``
   * - ``ref_first``, ``ref_valid`` rises, ``r(0)``
     - ``t + PASS_LEAD`` for ``g > 0``, ``t + PASS_LEAD + LANES - 1`` for ``g = 0``
   * - ``ref_last``, ``r(1023)``
     - 1,023 cycles after ``ref_first``
   * - next pass command
     - ``t + 1,024`` for ``g > 0``, ``t + 1,024 + LANES - 1`` for ``g = 0``
   * - ``seq_done``, after the command with ``seq_pass_last``
     - 76 cycles after that pass's ``ref_last``

``ref_valid`` must be high for exactly the 1,024 consecutive cycles from ``ref_first`` to
``ref_last``. The lane accumulators start every pass at a constant offset for 1,024 products, so
any other count gives wrong cells. Within a scale the passes' references follow each other with no
gap. Between scales there is a gap of LANES-1 cycles. After the command with ``seq_pass_last``,
``seq_done`` is 1 for one cycle, in the cycle after the pass's last map write.

With ``seq_abort`` at the ports in cycle ``c``, the partition clears every pass, prefetch, lane,
magnitude and map-update stage at the end of cycle ``c + 1`` and blocks a map write due in that
cycle. ``seq_done`` is 0 from cycle ``c + 2`` on, and a pulse in cycle ``c + 1`` reports a write
made before the abort. A reference that arrives after the abort, ``ref_first`` included, is
ignored. Map cells already written keep their values until a sweep with ``first_sweep = 1`` writes
them again. The window banks and configuration words keep their contents, and readout requests are
answered as usual. The top ignores ``seq_done`` after an abort.

7.4 Readout
-----------

A request (``map_read_valid`` with scale and delay) at the ports in cycle ``c`` returns
``map_data_valid`` and the cell ``(scale, delay)`` of this partition's map on ``map_data`` in cycle
``c + acq_pkg::MAP_READ_LATENCY``, and ``MAP_READ_LATENCY`` is 4. One request a cycle is allowed,
and requests are answered in order. ``map_data`` keeps its value between answers. The top reads
only while no sweep runs.

8 Where requests meet
=====================

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Sample write against a window-copy read (ring)
     - The copy wins. Ring writes are held from the cycle after the sweep's wait sees enough
       samples and its start words ready, through the cycle in which the last copy read issues,
       and the ``OVERWRITTEN`` test is made in the third cycle of the hold (plan, section 4.2). A
       sample that arrives meanwhile waits in the handshake and is written and counted after the
       hold.
   * - Map update against a readout (partition map)
     - The map update wins. The top reads only while no sweep runs. A request that meets an
       update still returns ``map_data_valid`` after ``acq_pkg::MAP_READ_LATENCY``, with whatever
       the map's capture register holds, and the update is not disturbed.
   * - Load-bus beat or word while the pass engine is busy
     - The beat is dropped and changes nothing (section 7.2). The top never sends one then.
   * - APB write to a register that the sequencer uses
     - The register takes the value at once and reads it back. The running acquisition keeps its
       working copy, and the value is used from the next accepted START.
   * - Configuration write followed by START
     - Accesses commit in order, so the START copies the value written before it.
   * - START and sample writes during the start checks
     - Samples written at least two cycles before the cycle that follows the checks are
       counted in the origin. The sequencer reads its one-cycle-late copy of ``SAMPLE_COUNT``
       once in that cycle (section 5), so a sample written in that cycle or the one before is
       not counted.
   * - W1C write against the hardware setting the same status bit in the same cycle
     - The set wins, and the bit stays 1.
   * - START while BUSY, including while records are still being sent
     - START is ignored and ``START_IGNORED`` is set. The running acquisition goes on unchanged,
       its records included.
   * - START and ABORT in one write
     - Both are judged against BUSY in the commit cycle. While BUSY the acquisition is aborted
       and ``START_IGNORED`` is set. While idle the START is accepted and the ABORT has no
       effect.
   * - ABORT while not BUSY
     - No effect.
   * - ABORT during the start checks, a sweep's wait, the copy, the passes or the readout
     - The acquisition ends at the edge that ends the cycle after the commit cycle, with
       ``ERROR`` and ``ABORTED``. The partitions see ``seq_abort`` at their ports two cycles
       later, and no record is sent.
   * - ABORT while a record is offered
     - The abort waits until that record is transferred, then ends the acquisition with
       ``ERROR`` and ``ABORTED`` one cycle after the transfer. No further record is offered.
   * - ABORT that acts in the cycle in which the eighth record is transferred
     - The record is transferred, and the acquisition ends with ``ERROR`` and ``ABORTED`` one
       cycle later. DONE is not set.
   * - ABORT that acts in the cycle in which the sequencer raises another error
     - The abort wins, and ``ERR_CODE`` is ``ABORTED``.
   * - Read of a register that the core updates in the same cycle
     - The read returns the value before the update. All bits come from the same cycle.

9 Resets
========

9.1 Common rules
----------------

Each reset is asserted asynchronously at any time, alone or together with the others in any
order, and held low for at least 400 ns and for at least four periods of the slowest of the three
clocks, with all three clocks running. Its own domain is cleared asynchronously at once. After
release, the domain's own logic leaves reset two rising edges of its clock later, or three when
the release meets the first stage's setup window. No port accepts a transfer while the logic
behind it is in reset. SRAM contents are never cleared.

Each half of a handshake sees the other domain's reset through an ``acq_sync`` in its own clock.
That synchroniser is set to 1 (running) by its own domain's reset. It goes low two of its own
clock edges after the other reset asserts, and the whole half is cleared synchronously at the
third edge. It rises two edges after the other reset rises. While its own domain is in reset, and
for two edges after it leaves, a half therefore treats the other domain as running even if that
domain's reset is still low. A transfer started in that window is cleared when the synchroniser
falls, so an APB access ends with ``apb_pslverr = 1`` and a sample is dropped.

9.2 Minimum length
------------------

The slowest clearing that a reset must complete is that of a handshake half in the far clock,
the other domain's clock. The reset passes the two flops of that half's ``acq_sync``, which takes
up to two periods of the far clock since the first edge can come a full period after assertion,
and the clear acts at the next edge. That is three periods of the far clock, and a metastable first
stage adds one more edge, so the clear takes at most four periods. The reset must cover it before
its own domain leaves reset, or a half in that domain finds the far half's stale request or
acknowledge.

The minimum length is therefore the longer of 400 ns and four periods of the slowest of the three
clocks. At the nominal clocks three periods take 3 x 40.69 = 122 ns in ``fe_clk``,
3 x 20 = 60 ns in ``apb_pclk`` and 3 x 8.695 = 26 ns in ``core_clk``, and 400 ns (about 10
``fe_clk``, 20 ``apb_pclk`` and 46 ``core_clk`` cycles) governs. Four periods govern when the
slowest clock runs below 10 MHz.

9.3 Each reset alone
--------------------

The table gives what each reset does when it is asserted alone. Where it says that an outcome is
free, either outcome is correct and a testbench accepts both.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears all ``core_clk`` logic in the top and the partitions at once. The sequencer is idle,
       ``SAMPLE_COUNT`` is 0, every register takes its reset value, the sorter and the detection
       link are cleared, and every partition's pass engine, map pipeline and readout are cleared.
       The front-end half, its pending overrun flag included, is cleared at its third
       ``fe_clk`` edge, and a sample in flight is dropped. The APB half is cleared at its third
       ``apb_pclk`` edge. An access whose acknowledge the APB half had already seen ends
       normally, and every other access in flight or made during the reset completes with
       ``apb_pslverr = 1`` and ``apb_prdata = 0``. A write cut this way may or may not have been
       committed, and the reset clears its register in either case. ``irq`` falls two
       ``apb_pclk`` edges after assertion.
   * - ``apb_presetn``
     - Clears the APB slave, the APB half of the register handshake and the ``irq`` register at
       once. The core half is cleared at its third ``core_clk`` edge. A write already committed
       stays committed, an access captured but not yet performed is dropped, and no write is left
       half done. Whether a write cut by the reset was committed is free. The core registers keep
       their values, and an acquisition in progress goes on.
   * - ``fe_rst_n``
     - Clears the capture state and the front-end half at once, the overrun flag included. The
       core half of the sample handshake is cleared at its third ``core_clk`` edge, and a sample
       not yet written is dropped. Acquisitions go on, and a sweep waiting for samples keeps
       waiting. ``SAMPLE_COUNT`` keeps its value.

9.4 Ports during a reset
------------------------

The table gives what each port does while each reset is low.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - ``core_rst_n`` low
     - ``apb_presetn`` low
     - ``fe_rst_n`` low
   * - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - from the second ``apb_pclk`` edge, every access completes with no wait state,
       ``apb_pslverr = 1`` and ``apb_prdata = 0``
     - 0, 0 and 0, and no access completes
     - normal
   * - ``irq``
     - 0 from the second ``apb_pclk`` edge
     - 0
     - normal
   * - ``fe_valid``, ``fe_i``, ``fe_q``
     - no sample is written, and no overrun flag is set
     - normal
     - ignored, and no overrun flag is set
   * - ``det_valid``, ``det_data``
     - ``det_valid`` is 0 at once, ``det_data`` holds no defined value
     - normal
     - normal
   * - ``det_ready``
     - ignored
     - normal
     - normal
   * - partition ``seq_done``, ``map_data_valid``, ``map_data``
     - 0
     - normal
     - normal
   * - partition inputs
     - strobes driven 0 by the top stages, all inputs ignored
     - normal
     - normal

9.5 First cycle after a reset
-----------------------------

The APB slave leaves reset two or three ``apb_pclk`` edges after ``apb_presetn`` rises. An access
whose setup phase began earlier is then served, because ``apb_penable`` is not decoded, and it
completes normally.

An access whose first ``apb_psel`` cycle ends at or before the second ``apb_pclk`` edge after
``core_rst_n`` rises completes with ``apb_pslverr = 1`` and no wait state. One that starts later
completes normally. When the rise meets the first stage's setup window the boundary moves one edge
later. The core leaves reset at most three ``core_clk`` edges (26 ns) after the rise, and a request
that the APB half forwards reaches the core's registers no earlier than three ``apb_pclk`` edges
and two ``core_clk`` edges after the rise (over 40 ns), so it always finds the core running.

A sample presented at one of the first two ``fe_clk`` edges after ``fe_rst_n`` or ``core_rst_n``
rises is dropped without an overrun flag. From the third edge on, or the fourth when the rise
meets the first stage's setup window, samples are taken normally. The detection link offers
nothing until an acquisition completes.

10 Modes and scan
=================

In ``func``, ``scan_mode`` and ``scan_en`` are 0 and static, ``scan_in`` is ignored, and
``scan_out`` carries no defined value. In ``shift``, every clock port runs at 25 MHz,
``scan_mode`` and ``scan_en`` are 1, the reset synchronisers and clock gates are bypassed, and
each ``scan_in`` bit shifts through its chain to the ``scan_out`` bit of the same index. The chains
are listed in the plan, section 8.3. A partition's ``scan_in[1:0]`` and ``scan_out[1:0]`` are
wired straight to the top's pins of its chains.
