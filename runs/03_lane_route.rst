Lane to GDS and its first whole sign-off
========================================

The lane went through the clock tree, routing and the final database in about a minute
of stage time. A partial sign-off (slack, electrical, clocks) first failed
``port_buffers`` on ``scan_out[0..1]``, ``tap_swap`` and ``tap_we``: ports that meet logic
need a buffer. The clock-tree stage now puts a BUFx2 on each.

=============================== ========== ============ ===========
stage                           setup SS   hold FF      other
=============================== ========== ============ ===========
placement, ideal clocks         +43.3 ps
clock tree                      +11.7 ps   +8.1 ps      626 hold cells, 3.02%
global route                    +8.2 ps    +8.1 ps      overflow 0
detailed route, extracted       +12.3 ps   +7.4 ps      router DRC 0
sign-off                        +10.2 ps   +7.5 ps      DRC 0, LVS clean
=============================== ========== ============ ===========

From the sign-off report (``build/signoff/iqc_lane/report.json``)::

    setup/func/SS  0.010116 ns (at least 0), win_data[110] to win_q[110]$_DFF_P_/D
    hold/shift/FF  0.007728 ns (at least 0), win_data[34] to win_q[34]$_DFF_P_/D
    port_skew/func/SS/clk_dsp  0.0068295 ns (at most 0.047059)
    clock_latency_ns 0.1457   clock_skew_ns 0.0160   clock_slew_ps 27.2
    ir_drop_pct 0.194   power_mw 2.90
    mutants: control 40 % (at least 70), 8 of 20 caught (9 others proved equivalent)
    record: runs/signoff.csv has no row for iqc_lane

25 checks passed. Two failed: ``mutants`` (the control draw, where the survivors sit in
the reset of the active tap set and in Booth digit selects that the bench's coefficients
never reach in lane 0), and ``record`` (no recorded row yet). The thin setup margin is on
the lane inputs, which carry about three hold buffers each for the shift mode, whose
minimum input delay is zero.

After the workload run of the bench gained Booth-digit sets and a clk_dsp reset under
full-scale traffic, the lane's whole run was repeated (03c) on the same layout. Every
check that applies passed, mutants with 30 of 30 and 20 of 20, and the verdict line read
FAIL only for the pending row of the mutants miss, which no longer had a miss under it::

    FAIL  mutants      2 of 3 items passed, 735 s
            fail pending/*: nothing fails under the pending row iqc_lane:mutants: remove the row
    SIGNOFF FAIL iqc_lane (not signed off): 25 passed; failed: mutants

The row was removed, and a third whole run (03d) at commit ``ca0344f`` printed the
verdict. The lane's layout at that commit is the one above: rebuilt from its clock tree
after the flow's stage scripts were reorganized, it gave the same DEF, netlist, LEF and
timing views. From the run's log::

    PASS  slack        30 of 30 items passed, 232 s
    PASS  ir           2 of 2 items passed, 417 s
    PASS  drc          3 of 3 items passed, 649 s
    PASS  mutants      2 of 2 items passed, 649 s
    SIGNOFF PASS iqc_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
    levels, goals, faults, record
