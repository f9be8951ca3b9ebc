Frozen outline: first routed database and a stopped whole run
=============================================================

The die and the notch became fixed figures of the floorplan (233.28 x 222.48
um, notch corner at 140.40, 123.12 um) in place of the outline search from the
synthesized area, and the floorplan check now fails on any other die. It was
seen to fail on a placed DEF whose die was widened to 235.44 um. The row under
the notch's south edge ends at the notch, and the four core_clk taps stand at
fixed places of this floorplan (``doc/clock_trunk.rst``). The flow from
synthesis to the final database took 7 minutes at 8 threads, with setup +41.3
ps and hold +6.7 ps at the ECO stage, 0 gcell edges over capacity and no router
violation. Each tap's sinks gather within 1.0 um of its fixed place.

The whole sign-off run on that database (commit a2b4818, -j 4) was killed by
the kernel after 67 minutes, with the sign-off's routing check, the flow, and
other jobs of 4 to 8 threads sharing the machine's 48 GB. Its reports up to
then decided three fixes:

::

    FAIL  electrical   10 of 13 items passed
      fail slew/func/SS: 4 pins over; worst u_clock_control.u_mux_core.u_cell/A2 0.3804 ns (at most 0.32)
      fail port_buffers: 1 ports meet logic with no buffer or pad between: tlp_out_credit_np
    OPEN  slack        33 of 39 items passed
      fail hold/shift/SS: -0.04177 ns, mac_rx_tdata[54] to u_rx_crossing.in_data_q[54]$_DFF_P_/D; 201 of 52002 endpoints miss
      fail output_hold/shift/FF: -0.01533 ns, scan_clk to cfg_clk_out
    OPEN  ir           0 of 2 items passed
      fail drop/VSS: 5.6453 % (at most 2.5), 39.5 mV at u_pacer.u_rate_ram.u_macro (4.22, 13.92)
    ERROR routing      5 of 6 items passed
      error rules: openroad exited with -9

The slew misses were the A2 inputs of the three root muxes and their driver.
Synthesis shares one inverter of scan_mode among the three muxes, which stand
at the core_clk pin, at the mac_clk pin and with the divider, and scan_mode is
held by case analysis in both modes, so no repair touched that net. The clock
stage now puts a buffer beside each mux on its inverted select and a strong
one at the inverter: the worst slew at SS became 210 ps, against the limit of
320.

tlp_out_credit_np had lost its port buffer. Placement's setup repair had put
a repair buffer in place of the port buffer, and the placement stage kept only
buffers named as port buffers, so setup repair after the tree removed it. The
placement stage now keeps whatever buffer stands on a port net and fails on a
port that has none.

The shift-mode hold misses and the VSS drop went to the ECO stage (record 013)
and the power grid (record 010). The run's other checks up to the kill passed:
lock, design, size, structure, placement, equiv, crossings, lvs, grid, rtl,
power, parasitics, corners, coverage, bench and macros. Clocks, drc, sdc,
constrained, exceptions, mutants, gatesim, goals, faults and record did not
report.

========================= ============ ============ =========================
figure                    record 008   this run     after the fixes
========================= ============ ============ =========================
setup, flow, SS           +35.6 ps     +41.3 ps     +48.0 ps
slew at SS, worst pin     255.8 ps     380.4 ps     210.1 ps
ports without a buffer    0            1            0
IR drop VDD / VSS         3.85/16.6%   3.31/5.65%   record 010
========================= ============ ============ =========================

The last column comes from the flow's own timer on the database of commit
fa15dd5, before the power grid of record 010 and the ECO changes of record 013.
