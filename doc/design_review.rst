==============================================================================
Acquisition bank: design review
==============================================================================

The plan was reviewed against the requirements before any design work. Concrete cases were worked
through it step by step (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own hazards), and only faults
that could be shown with a failing case were kept. Findings DR-1 to DR-12 come from that review.
Cases R2-1 to R2-3 come from a second review of the plan, and their fixes changed the
architecture. Change C-1 changes the function after release 1.3, and release 1.4 makes it in
metal alone. The table gives each failing case, its severity, the fix now in the specification,
and the bench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With step 1.0 and ``tau_first`` 2.5 the first pass needs samples 1 to 4, in words 0, 1
       and 2. Words 0 and 2 are both in the even bank, which gives one word a cycle.
     - serious
     - A three-word window advances one word at a time, and a second window takes the next
       pass's first three words in idle bank cycles (plan, section 6.2).
     - ``+test=alignment``, eight values of ``tau_first`` and four steps that hit every tap
       alignment at first and later pass starts, pass starts past sample 1,024, records checked
       against the model
   * - DR-2
     - A LANES-1 fill in every pass gives 256 x 1,031 = 263,936 compute cycles, and the copy
       brings the sweep to about 264,470. A ``SWEEP_CYCLES`` that left out the copy and the
       drain would hide this.
     - serious
     - Head registers preload the delay line, so only the first pass of each scale fills
       (262,200 cycles). Only the span read is copied. ``SWEEP_CYCLES`` covers the whole sweep,
       held to 264,500 cycles (plan, sections 6.3 and 6.6).
     - ``+test=workload``, which prints ``FIGURE sweep_cycles`` and checks it against the
       acquisition time at the ports, and ``runs/``
   * - DR-3
     - LANES = 12 needs 22 groups, and group 21 holds delays 252 to 263. At scale 7 its map
       words 512 and 513 wrap to scale 0's first words.
     - serious
     - ``G = ceil(256/LANES)``, map writes above delay 255 are suppressed, and the sweep time is
       ``8*(LANES-1) + 8*G*1,024`` (plan, sections 3.8 and 6.6).
     - ``tb/run_model_check.sh``, the model against a cycle emulation at each LANES from 6 to 12
       with no write past delay 255. At LANES = 8 no lane reaches delay 256, so the bench
       (``+test=impulse``, delay 255) cannot exercise the suppression
   * - DR-4
     - Started early by the pipeline latency alone, lane 7 multiplies ``r(0)`` to ``r(6)`` by
       the previous pass's samples, and lane ``l`` holds delay ``8g+7-l``.
     - minor
     - Tap ``l`` holds ``z(n+l)`` at pass cycle ``n``, so lane ``l`` holds delay
       ``g*LANES + l``. ``PASS_LEAD`` and the fill set the early start, and the model follows
       the same rule (plan, sections 3.7 and 6.5).
     - ``+test=impulse``, a single impulse at a known delay and scale found in exactly one
       map cell, and every lane of every partition found with a Costas reference
   * - DR-5
     - An APB read is acknowledged, then ``core_rst_n`` asserts alone and clears the
       acknowledge and read data. The APB half sees the acknowledge before the reset and ends
       the access with OKAY and cleared data. The mirror case commits a write of zero.
     - serious
     - Each half of every handshake is cleared by both domains' resets, and held address and
       data are not reset. The foreign reset is synchronised on assertion too (R2-3).
     - ``+test=reset_core``, ``+test=reset_apb`` and ``+test=reset_fe``, each reset alone in
       every cycle of an APB and of a sample transfer at 400 ns, each followed by an access in
       the first cycle after release
   * - DR-6
     - About 110 samples arrive during a sweep. With each copy taken from the newest samples, a
       preamble at delay 200 moves to delay 90 in the next sweep and leaves the grid after
       that, so averaging dilutes it.
     - serious
     - The origin is latched at START, sweep ``i`` reads the window at
       ``origin + i*sweep_stride`` once it has arrived, and an overwritten window ends the
       acquisition with ``OVERWRITTEN`` (plan, section 4.2).
     - ``+test=averaging``, a repeated preamble at a fixed stride found at full averaged value,
       and a stride that lets the window be overwritten
   * - DR-7
     - ``tau_first`` 800 at step 1.0 makes group 31 read sample 2,080, which wraps to 32 with no
       indication. A start just after a core reset correlates stale ring words.
     - minor
     - The start checks refuse such a start with an error code and compute nothing
       (plan, section 4.1).
     - ``+test=registers``, each refused start, checking the status and that no record is
       sent
   * - DR-8
     - Taps on stages 3 and 4 of an 11-stage register with seed 000_0000_1111 lock up although
       the seed is not all ones.
     - minor
     - The LFSR's length is its highest tap, so all ones is the only state that repeats
       itself, and an all-ones seed is refused (plan, section 3.2).
     - ``+test=references``, an all-ones seed refused and the programmed sequence checked
       against the model at every register length from 1 to 16 stages
   * - DR-9
     - The partition first planned (802,000 um2) left out scan, clock tree, repair and padding.
       With them it needs about 18% more area at 50% utilization.
     - serious
     - The partition and the outline are sized from area and recomputed from the first
       synthesis before RTL freeze (plan, section 9.1).
     - run R1 in ``runs/``, the first synthesis with cells and area per unit, from which the
       partition was first 1,372.80 x 967.68 um, and run R11, whose routed cell area sets the
       frozen 1,372.80 x 922.32 um (plan, section 9.5)
   * - DR-10
     - Sign-off's ``utilisation_pct`` counts macros. At 50% of standard cells over the free
       core it read 69% on the first-planned partition, and a 50% target read as that figure
       would grow the partition by more than a quarter.
     - serious
     - The specification's utilization is standard-cell area over the core less the macro
       footprints, 48 to 52% on the routed partition, measured by the project's own script
       (plan, section 11).
     - ``scripts/checks/check_floorplan.py`` on each routed partition, seen to fail once on a
       bad input. Run R6 read 46.9%, below the band; the outline was then set from the routed
       area, and run R11 reads 49.8%
   * - DR-11
     - The SRAM views obstruct Metal4 over their whole area. With macros spread across u_part2
       and u_part3 only about 140 reserved tracks run clear from the notch to the south edge,
       and a report of signal wire alone would still pass.
     - serious
     - The three SRAMs of a partition share one set of columns, and the orientations form one
       SRAM-free corridor under the notch. The rules report counts the clear tracks, and the
       obstruction over SRAMs is a documented deviation (plan, section 9.4).
     - the rules report on both routed levels, with the clear-track count: 276 clear tracks in
       the routed partition (run R11) and 860 in the routed top (run R16)
   * - DR-12
     - The four ring banks stacked two by two (474 x 383 um) leave no room between their rows,
       which need about 80 um to route.
     - minor
     - Two rows with their pin edges facing each other across a band of about 120 um that holds
       the ring's registers (plan, section 9.3).
     - the top's floorplan and global-route runs R4 and R7, with a 122.4 um band and no
       overflow, and the routed top of run R16, with no routing violation
   * - R2-1
     - Scale-dependent drift under averaging. A preamble at time scale 1.01 with a stride of
       1,024 moves about 10 samples a sweep against the window, so 8 averaged sweeps spread its
       peak over about 70 delays, by an amount that differs per scale.
     - serious
     - ``DRIFT_BASE`` and ``DRIFT_INC`` move each sweep's pointer start per sweep and per global
       scale, and the pointer check covers both ends of the drift (plan, sections 4.1 and 4.3).
     - ``+test=drift_rotation``, a time-scaled repeated preamble found at full averaged value
       in the expected cell
   * - R2-2
     - Carrier Doppler left by resampling. Resampling corrects the envelope's time scale but
       leaves a carrier offset, and an offset of 47 Hz turns the phase through a whole cycle over
       a 1,024-sample pass at 48 ksps, so the correlation cancels.
     - serious
     - A carrier rotation follows the interpolator, one step of ``rot_k`` per interpolated
       sample, and passes samples unchanged when ``rot_k`` is 0 (plan, section 3.6).
     - ``+test=drift_rotation``, a frequency-offset preamble found at full value only with the
       rotation set
   * - R2-3
     - A foreign reset clearing logic asynchronously in another domain. ``apb_presetn`` asserted
       at the ``core_clk`` edge that commits a held write clears the core half's enable during
       the update, so the register can take some new bits and keep some old ones.
     - serious
     - The foreign reset reaches each half through a two-flop synchroniser and clears the whole
       half synchronously. The minimum reset length, at least 400 ns and at least four periods
       of the slowest of the three clocks, covers it (interface, section 9).
     - ``+test=reset_apb`` and ``+test=reset_core``, a foreign reset at every cycle of a
       register write and read, and ``+test=reset_random``, the resets at 400 ns alone and
       together from a random start state
   * - C-1
     - Firmware learns of lost samples only by polling ``STATUS.SAMPLE_OVERRUN``, since no
       interrupt source covers it, and it cannot tell a revised layout from release 1.3, since
       ``ID`` reads the same.
     - moderate
     - ``IRQ_ENABLE[2]`` enables an interrupt on ``SAMPLE_OVERRUN`` as bits 0 and 1 do for
       ``DONE`` and ``ERROR``, and ``ID`` reads ``0x41435132`` ("ACQ2"), whose last character
       counts the layout revisions that change function (interface, sections 3.2 and 3.4).
       Release 1.4 builds both from release 1.3's spare cells in metal.
     - ``+test=registers``, whose interrupt checks (``+test=interrupts`` alone) set each source
       alone and all together, set an enable after its flag, clear by W1C and by the enable,
       raise an overrun while idle and during an acquisition, write ``IRQ_ENABLE`` byte lane by
       byte lane, reset bit 2 and read the new ``ID``, and sign-off's ``equiv`` and ``rtl``
       checks of the metal-only change against this RTL (runs R30, R31 and R32), with the bench
       at the top of the ECO'd layout's sign-off and release runs (R31 and R32)

Every fix is in ``doc/plan.rst`` or ``doc/interface.rst``, and no finding was left without one.
A later change of the architecture is reviewed in the same way, and its cases are added to this
table.
