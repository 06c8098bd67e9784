Design review
=============

The plan was reviewed twice from the requirements and the plan alone. Each finding below
has a failing case, and each fix is in the plan and the specification. The last column
names the testbench run, the flow run or the check that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The loopback start lands one clk_obs cycle later on some captures, so a lane's window misses its true samples and the fit drives the taps to zero. A one-cycle ``lb_valid`` gap does the same.
     - The loopback capture writes every consecutive cycle after its start, a gap marks the capture invalid, and the engine measures the lag (+/-12 samples) before each fit.
     - bench ``test=loopback`` (three clk_obs set-ups), ``test=fit``
   * - R2
     - high
     - With a loopback gain of 0.5 at 40 degrees, indirect learning settles near h = 2 at -40 degrees, so the lanes double the level and clip.
     - The loopback is scaled by a complex gain set by firmware before the fit.
     - bench ``test=fit`` cases fit (0.5 at 40 degrees) and fit2 (2 at -20 degrees); model self-test
   * - R3
     - medium
     - Taps swap at the product stage and DC two stages later, so two vectors after a swap mix two sets.
     - The DC half of the swap is delayed to the stage that adds it.
     - bench ``test=filter``
   * - R4
     - medium
     - At ``TAPS`` = 6 tap 5 has no bank; at 4 set 32 aliases set 0 and bank 4 is idle.
     - Word w lies in bank w mod 5 at row w div 5, and the window width follows ``TAPS``.
     - bench ``test=taps_map`` (set 25 at TAPS 6)
   * - R5
     - high
     - Acknowledge and a data bit cross with equal depth, so a read can return a stale bit.
     - Held values load a source cycle before the qualifier, which has one more stage.
     - bench ``test=apb``
   * - R6
     - high
     - A restart or ``rst_obs_n`` pulse clears the Gray pointer in one step, and the reader can decode a mix as a full capture.
     - Only a start clears the pointer, the reader waits for the cleared pointer, and an obs reset invalidates the capture through its own flag.
     - bench ``test=loopback``
   * - R7
     - high
     - A correlated full-scale loopback sums past the 28-bit accumulator, and the gradient changes sign.
     - Sum terms are rounded to 21 bits and the accumulator saturates.
     - bench ``test=fit`` case fit3; model self-test
   * - R8
     - medium
     - A short ``rst_dsp_n`` pulse missed by pclk lets the core repeat an access, or return an error after a completed write.
     - A pclk flag, asserted asynchronously, ends an overlapping access with ``pslverr``, and each side waits for the other's line low.
     - bench ``test=resets_apb``
   * - R9
     - high
     - All SRAM clocks 120 ps early put about 600 macro inputs short of hold, most of the hold-buffer budget.
     - SRAM clock pins hang on the register tree, and an offset is used only for a measured path.
     - top clock tree run; ``runs/schedule.rst``
   * - R10
     - high
     - Top skew, lane skew and H-tree mismatch summed past 100 ps, and lane insertion past 595 ps.
     - One closing budget in the plan (Clocks and modes).
     - ``make measure-top``, ``make measure-flat``
   * - R11
     - medium
     - The first floorplan was 2.37:1, not 2.5:1.
     - The outline is derived from the lane's abstract so that it stays 2.5:1; with the trial lane (58.9 x 48.5 um) it is 403.0 x 161.2 um.
     - ``make check-floorplan-top``

Second review
-------------

The second review's cases were each checked against the design as it stood: S1, S4 and S5
were built into the RTL before its first simulation, S2 into the reset synchronizers,
and S3 is settled in the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - After ``presetn`` alone, clk_dsp still works on read A (waiting for a capture). The master starts write B, and the late acknowledge of A completes B, which was never performed.
     - After a pclk reset the pclk side holds a flush request until clk_dsp answers that it is idle; only then is an access accepted.
     - bench ``test=resets_apb``
   * - S2
     - high
     - Reset flags asserted asynchronously reach running flops that take reset through D, so some flops of a bank write take reset and others do not.
     - Every reset and reset flag passes two more flops in its destination domain, so assertion is synchronous too.
     - structure of ``iqc_reset_sync``; sign-off ``crossings``
   * - S3
     - medium
     - Port delays had no agreed reference edge; from the clock port the DAC output fails by far.
     - Port delays count from the mean arrival at the port registers, and the integration notes say that the DAC and up-converter clocks must match it.
     - integration notes; sign-off ``clocks`` (port skew)
   * - S4
     - medium
     - The capture-invalid mark crossed without an order against the pointer, so a gap in the last cycle could resolve after the pointer reads 128.
     - The mark has its own synchronizer and holds until the next start, and the pointer passes a row two cycles after its mark.
     - bench ``test=loopback``
   * - S5
     - medium
     - With ``LB_DELAY`` = 0 the cleared pointer can be missed at most clock phases, and the reader waits for ever.
     - The pointer holds zero for four clk_obs cycles after every start before the first row, and ``LB_DELAY`` counts on top of them.
     - bench ``test=loopback`` (``LB_DELAY`` 0)

Review of the release 1.1 change
--------------------------------

The clip-flag ECO and its spare cells were reviewed from the requirements and the
released project. Each fix is in the 1.1 RTL patch, the ECO stages or the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - Detection on the lane outputs after the reset ends flags stale samples: the lanes drain pre-reset samples for up to six cycles while ``dac_q`` is held at zero, so a lane at full scale before a two-cycle ``rst_dsp_n`` reads ``CLIP`` set although no full-scale code reached ``dac_data``.
     - The event is a full-scale code loaded into the DAC register: the lane outputs are judged under that register's own load condition (reset and flush), and the event flops reset synchronously.
     - bench ``test=clip`` (two-cycle ``rst_dsp_n`` at full scale, ``CLIP`` zero at the first accepted read)
   * - E2
     - high
     - A new scan flop spliced after a flop whose clock leaf is 25 ps earlier misses hold at FF by about 10 ps, and the worst 1.0 hold is already +8.0 ps on a scan link.
     - After the new cells are placed, setup and hold are repaired with the 1.0 margins on the patch's cells and nets, start cells locked, and again on the routed wires; the new buffers count in the hold share.
     - ECO sign-off at FF in both modes; hold share on the ECO database
   * - E3
     - high
     - The patch removes the 1.0 gates of the changed cones, and a removed cell fails the frozen placement check, while keeping the dead gates leaves cells that serve no function.
     - The dead gates are swept and listed by the patch stage, and the frozen table names them under ``except``, with an own goal on cells removed.
     - ECO sign-off ``frozen``; ``build/eco/swept.txt``; ``make eco-frozen-check``
   * - E4
     - high
     - Two separately sticky W1C bits lose an interrupt: the handler clears ``CLIP`` bit 2, lane 5 clips, and the handler's ``STATUS`` write clears ``STATUS.clip`` with ``CLIP`` bit 5 still set.
     - ``STATUS.clip`` is read only and is the OR of ``CLIP``; clearing ``CLIP`` is the only acknowledge, and a clear that meets a new event on the same bit leaves it set.
     - bench ``test=clip`` (handler sequence, clear while the lane stays at full scale)
   * - E5
     - medium
     - Spare scan flops outside the chains fail the top scan flush, and plain flops as spares break full scan once a metal-only change uses one.
     - Spare flops are scan flops with D tied, spliced into the clk_dsp chains and clocked from the tree; the chain lengths are in the integration notes and the flops under the frozen table's ``except``.
     - top scan flush on the ECO netlist (``make eco-scan-flush``)

Review of the release 1.2 change
--------------------------------

The clipped-capture change, made in metal alone with the 1.1 spares, was reviewed from the
requirements and the project as released in 1.1. Each fix is in the 1.2 RTL patch, the
metal stages or the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - high
     - Clearing the flag at ``CAPTURE.start`` is too early: on a restart, ``writing_q`` stays high in the two cycles before row 0 is loaded, so a full-scale vector there goes into old rows and sets the flag after its clear, and the clean restarted capture reads invalid. The load after row 127 also fires for a vector that is never written.
     - The flag clears in the cycle that loads row 0 (``start_q[1]``), where a set of the same cycle wins, and sets only for a vector written next cycle as a row of the current capture (``start_q[1]``, or ``writing_q`` below row 127).
     - bench ``test=loopback`` (three runs): restarts with the full-scale vector in the write cycle and each of the two after it, on the new row 0, and on the vector after row 127
   * - M2
     - high
     - The unchanged fit case with full-scale DAC rows gets an invalid capture and a refused FIT in 1.2, and the random-traffic reset run and the loopback run's count captures can hold full-scale outputs too.
     - In the 1.2 bench that case expects invalid, clipped and ``fit_err``; a new case one code inside full scale (``fit4``, from the case generator) keeps the saturation covered; captures that must be valid are driven without full-scale outputs. The 1.0 and 1.1 benches are unchanged.
     - bench ``test=fit +case=fit3 +next_case=fit4``, ``test=loopback``, ``test=resets_domains`` in the 1.2 sign-off, mutants and coverage at their limits (runs 16 and 17)
   * - M3
     - medium
     - The recovery of the path that 1.1 slowed had no baseline: +43.2 ps is 1.0's worst path elsewhere, and the 1.1 loads on that net were repaired only to a 12 ps margin, so moving them all behind a spare buffer fails setup elsewhere.
     - The 1.0, 1.1 and 1.2 slack of the named path and of every endpoint of address bits 3 to 6 are taken on each release's sign-off parasitics; the released trees go back on the synchronizers and the 1.1 branch of bit 5 behind the released tree's first buffer, with no spare; the goal on the named path (45 ps) was set before the stage ran.
     - ``make metal-paths`` (goal checked on 1.2); 1.2 sign-off setup at SS; ``runs/15_metal.rst``
   * - M4
     - low
     - The fit reads rows 2 to 125 only, so a clip in rows 0, 1, 126 or 127 refuses a fit that no term of it would have used.
     - Kept: every stored row counts, which needs no row compare in the spares; the specification states the rule and the reason.
     - bench ``test=loopback``: a clip on row 0 and on row 127 reads invalid and clipped, and the FIT is refused

Review of the release 2.0 plan
------------------------------

The plan for the 1.2 GHz grade was reviewed from the requirements and the project as
released in 1.2, by reading and arithmetic against the budgets. Every clk_dsp and clk_obs
path loses 107.8 ps. Each fix is in the plan's section on the grade, and each row names
the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - A budget taken from 1.0's offset classes and flat timing's ten worst paths misses classes that fail at 833 ps: engine outputs, the sequencer's select into the coefficients, the address synchronizers into ``capture_row_q``, the tap-bank SRAM inputs, the tap loader and the DAC capture writes.
     - The budget table holds every endpoint group of release 1.2's flat timing re-timed at 833 ps and of a trial synthesized and placed at 833 ps, and each class under +20 ps has a planned fix before RTL work.
     - ``runs/grade/budget.rst`` (``scripts/grade_budget.tcl``, ``scripts/grade_budget_table.py``); grade sign-off setup at SS (run 18)
   * - S2
     - high
     - The loopback input keeps 335 ps at 1.2 GHz, and the 1.2 path used about 349 ps. An offset barely helps, since the ``lb_data`` and ``lb_valid`` registers set most of clk_obs's mean, which the port budget counts from.
     - The class is in the table. The registers stay in the west block at the pins, and the path report splits the port buffer and wire from the hold buffers before any fix is chosen.
     - grade sign-off setup and hold on ``lb_data`` and ``lb_valid``; the path report in ``runs/18_grade.rst``
   * - S3
     - medium
     - A later clock on ``u_window.in_q`` takes ``smp_valid`` and ``smp_data`` below hold at FF, and the hold buffers that repair it give back more setup than the offset gained.
     - No offset on ``in_q``. The valid is registered in one flop apart from the samples, and the zeroing moves behind the register at the same latency (``eco/rtl_1200.patch``).
     - grade sign-off on the sample port paths; the locked bench at latency 9
   * - S4
     - medium
     - The IR estimate of 1.30% x 1.2 / 1.0625 = 1.47% at the top's VSS comes before SLVT, upsizing and new hold buffers. The worst point is the clk_obs tree in the west block.
     - IR is run on the 1.2 layout with 1.2 GHz SRAM power before the grade is built, and the grid is tightened over the west block if the grade's drop needs it.
     - IR in the grade's sign-off, with the worst point in ``runs/18_grade.rst``
   * - S5
     - medium
     - The lane's product and tree stages miss by 69 and 76 ps together at 833 ps. Moving a compressor level does not change the sum, and offsets on both put ``total_q`` past the 120 ps limit.
     - The lane is synthesized at 833 ps first and its stages read. The upper carry-propagate bits or the DC offset move into the round and saturate stage only if the stages still miss, keeping latency 9.
     - lane sign-off setup at SS at 833 ps (run 18); the locked bench

Faults of release 1.2
---------------------

Simulation of release 1.2's RTL against the specification, the interface and the
integration notes found three faults at the ports, which release 1.3 and its grade mend.
R8 did not close the first: its flag decides the refusal on the pclk side, and nothing
stopped the clk_dsp side from taking a request that rose after its own short reset.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - high
     - A ``rst_dsp_n`` pulse of up to 15 ns that ends before the pclk side sees it lets the clk_dsp side take the request that the pclk side raises meanwhile, so a write or start that ends with ``pslverr`` is performed after the reset.
     - After its reset the clk_dsp side takes no request until the flush handshake that the pclk side runs after every clk_dsp reset has ended.
     - bench ``test=resets_apb`` (reset_refusal: 120 ``DC3`` writes and 60 ``LOAD`` starts against pulses of 0.1 to 25 ns)
   * - F2
     - high
     - A capture that ``rst_obs_n`` cuts, or that starts while it is low, ends invalid and never complete, so ``STATUS.capture_done`` never sets and firmware that waits for it as the integration notes say waits for ever.
     - The end of a capture, complete or not, sets ``capture_done``: the status also takes the fall of the capture's busy without completion.
     - bench ``test=resets_domains`` (capture_cut: pulses while rows are written and in the hold, and ``rst_obs_n`` low at the start)
   * - F3
     - medium
     - A ``LOAD`` or ``FIT`` start that is refused (a set past the last, a swap pending, a fit running, no good capture) still writes the register's set and step, which then read the refused values.
     - A start with a set past the last writes nothing, and the loader's or engine's error pulse puts the fields back, two cycles after the write and before any access can read them.
     - bench ``test=apb`` (refused_starts: every reason for a refusal that the ports can reach)
