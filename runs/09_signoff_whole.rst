Whole sign-off of both levels from a clean checkout
===================================================

``make signoff`` ran in a fresh clone of commit ``af9cf25`` with an empty build folder: it
built the lane and the top to GDS, ran the sign-off command whole on ``iqc_lane`` and then
on ``iqc_top`` (four jobs each), and then the project's own checks. It took two hours on
this machine. The lock check found no lock beside the clean clone and was not applicable
there; it was run on its own in the working checkout, where it passed at both levels
(``signoff run ... --only lock``, ``lock 2 of 2 items passed`` at each).

Lane (09a)
----------

::

    SIGNOFF PASS iqc_lane: 26 passed; not applicable: lock, frozen, macros, antenna,
    rebuilt, levels, goals, faults

    slack   setup +10.2 ps (SS, func), hold +7.5 ps (FF)
    ir      drop/VDD: 0.25414 % (at most 0.5), 1.78 mV at clkbuf_leaf_27_clk_dsp
    mutants all: 30 of 30 caught; control: 20 of 20 caught

Its area, slack and wire length equal those recorded from runs 03b to 03d. Its drop reads
0.25% here against 0.19% in 03b.

The rise comes from the activity of the bench's workload run alone. The report folder of
03b is gone, so the inputs of the IR check were compared at the two commits, and the check
was repeated (``signoff run signoff/iqc_lane.toml -j 4 --only ir``) in a scratch checkout
of ``af9cf25`` on this build's lane netlist and DEF, once with that commit's bench and
once with the bench of ``14e099a``, the last before commit ``4436859`` lengthened the
workload run. A lane built in a scratch checkout of ``60c883e``, where 03b was recorded,
gave the same synthesized netlist and DEF, byte for byte. The lane's RTL, constraints and
sign-off configuration did not change between the two commits, and both runs' IR scripts
hold the same feed points (nine M6 pin shapes on each net) and layer resistances. Only the
instance power that the IR check takes from the power check moved. The power groups below
were summed by cell kind from each run's ``power/instances.tsv``.

=================== =========================== ===========================
figure              bench of ``14e099a``        bench of ``af9cf25``
=================== =========================== ===========================
workload run        13,968 cycles               110,435 cycles
power               2.90 mW                     5.97 mW
combinational cells 0.44 mW                     2.78 mW
flops               1.75 mW                     2.49 mW
clock tree          0.71 mW                     0.71 mW
drop on VDD         0.193% (1.35 mV) at         0.254% (1.78 mV) at
                    ``clkbuf_leaf_34_clk_dsp``  ``clkbuf_leaf_27_clk_dsp``
drop on VSS         0.194% (1.36 mV)            0.252% (1.77 mV)
=================== =========================== ===========================

The older bench gives back the figures of 03b (0.194% and 2.90 mW) under the present
version of the sign-off command (1.6d), so neither the layout nor that version explains
the change. The Booth digit sets and the all-ones set of the new workload keep the
products and the compressor tree switching, and the combinational power rose about
sixfold. The worst points stay at clock leaf buffers, whose own power did not change, and
the drop rose by 31% against 106% for the total. The bench that 03b ran was not yet
committed at ``60c883e`` and was not kept, so the bench of ``14e099a`` stands in for it
because it gives the same cycle count, power and drop. The version of the sign-off command
that ran 03b was not recorded.

Top (09b)
---------

::

    SIGNOFF FAIL iqc_top (not signed off): 28 passed; failed: record; not applicable: lock,
    frozen, antenna, rebuilt, faults

    FAIL  record  12 of 18 items passed
          fail bench_cycles: 1.1044e+05, recorded as 13968 (within 279)
          fail cell_area_um2: 6859.6, recorded as 6679.6 (within 134)
          fail exceptions: 11, recorded as 9 (within 0.02)
          fail power_mw: 137.8, recorded as 89.492 (within 1.79)
          fail setup_slack_ns: 0.016036, recorded as -0.004292 (within 0.0188)
          fail wire_length_um: 5.768e+05, recorded as 5.5788e+05 (within 1.12e+04)

    PASS  slack    setup/func/SS 0.016036 ns, u_apb_slave.hold_addr_q[11] to u_regs.u_addr_sync.sync_q[0][11]
                   hold/func/FF 0.006179 ns, lb_data[150] to u_lb_capture.u_writer.lb_data_q[150]
                   hold/shift/FF 0.00642 ns, u_tap_banks.bank_rdata_q[278] to u_tap_banks.bank_rdata_q[273] (SI)
    PASS  ir       drop/VDD: 1.1457 % (at most 1.5), 8.02 mV at u_lb_capture.gen_bank[1].u_bank.u_ram
                   drop/VSS: 1.0029 % (at most 1.5), 7.02 mV at u_lb_capture.gen_bank[2].u_bank.u_ram
    PASS  drc      on 140 of the die's 697 windows; 223322 markers in 16 rules that stock blocks
                   break too are not judged
    PASS  mutants  all: 28 of 30 caught (93.3%, at least 85); control: 17 of 20 (85%, at least 70)
    PASS  levels   build/signoff/iqc_lane/report.json says PASS

Every other check passed: design, size, structure, equiv, crossings, placement, grid,
coverage (99.2% of lines, 98.6% of branches), lvs, parasitics, electrical, corners,
bench, rtl, exceptions, constrained, clocks, sdc, power, macros, routing, gatesim and
goals.

The record check compares the run's main figures with ``runs/signoff.csv``, which still
held the top's figures from its first whole run (05c). Each figure that moved has a cause
in a change since then: the bench cycles in the workload run, which since commit
``4436859`` also steps through every Booth digit and a reset under full-scale traffic; the
exceptions in the crossings and the scan outputs' case analysis of commits ``6065bb8`` and
``3de4f40``; the area, wire length and slack in the ECO stage (run 06) and the power grid
and clock leaf placement of run 08; and the power, 137.8 mW on the workload run at TT, of
which the SRAMs and lanes take 116.2 mW. Its rise from 89.5 mW follows the longer
workload run and was not broken down further.

Top, recorded (09c)
-------------------

The sign-off command renews ``runs/signoff.csv`` only in a run with ``--record``. The whole
top run was repeated so, on the same build (eight jobs, 55 minutes)::

    N/A   record  16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iqc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
    faults, record

Every figure of 09b came out the same, but for the bench simulation's run time, and the
file was committed with it. A later run on
this layout compares against these figures.

Own checks
----------

From the same ``make signoff``, on the lane's 8_final and the top's 8_final databases::

    PASS iqc_lane clock: insertion 168.8 ps (limit 350, budget 300), skew 17.8 ps (limit 80, budget 60)
    PASS iqc_lane hold cells: 3.63% of standard-cell area (limit 8%)
    PASS iqc_lane SLVT: 3.3% of cells (limit 32%)
    PASS flat timing: between registers setup 5.6 ps (func_ss) and hold 8.3 ps (func_ff)
    scan flush: PASS, 1824 flops over 2080 cycles                  (lane)
    scan flush: PASS, 21304 flops in 24 chains over 1456 cycles    (top with its lanes)
    XPROP PASS

The top's own measurements had read its 8_final database, the layout before the timing
ECO stage, and not the ECO database from which its GDS is made. Commit ``ffef5d7`` points
them at the ECO database, and ``make measure-top measure-flat`` was run again on the same
build::

    PASS iqc_top clock: clk_dsp latest sink 491.4 ps (limit 595), sinks within 55.3 ps
         (limit 100), clk_obs 346.5 ps (limit 350), lanes in place 164.0 ps and skew 17.8 ps
    PASS iqc_top hold cells: 6.39% of standard-cell area (limit 8%), 9_eco
    PASS iqc_top SLVT: 14.4% of cells (limit 32%), 7618 of 52835, 9_eco
    PASS flat timing: between registers setup 12.3 ps (func_ss) and hold 8.3 ps (func_ff);
         with ports, reported only, setup 12.3 ps (func_ss) and hold -9.6 ps (func_ff)

The CI command (``.ci/run``, in another fresh clone with an empty HOME) passed in 16
minutes.

Open and weak
-------------

- Two mutants of the whole top and three control mutants survive the top's bench, in
  09b and 09c alike: ``sum_ready`` inverted in the engine sequencer
  (``iqc_engine_sequencer.sv`` line 162), ``ld_first_q[0]`` stuck at 0 in the tap-bank
  loader (``iqc_tap_banks.sv`` line 37), ``state_q == TAP_READ`` stuck at 1
  (``iqc_engine_sequencer.sv`` line 234), ``update_term_q == LAST_TERM`` stuck at 1
  (``iqc_engine_coefficients.sv`` line 114) and ``start_q[0] | start_q[1]`` stuck at 0 in
  the DAC capture's busy flag (``iqc_dac_capture.sv`` line 155). The check passes (93.3%
  and 85% against 85% and 70%), but the bench needs tests that see them; they stay listed
  until it does.
- The clock root to a lane clock pin is 290 ps at SS against the plan's 245 ps; the
  total to the latest clk_dsp sink (491.4 ps) holds the 595 ps limit.
- clk_obs reaches its sinks in 346.5 ps against the limit of 350 ps: 3.5 ps of margin.
- Hold margins at FF in sign-off are 6.2 ps (func, the loopback input ``lb_data[150]``)
  and 6.4 ps (shift); flat timing's port paths from ``smp_data`` into the lanes read
  -9.6 ps, under a reference for port delays that differs from the sign-off's.
- The top's DRC ran on a sample of 140 of 697 windows.
