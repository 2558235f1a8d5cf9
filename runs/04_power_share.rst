Power ratios and the return to MUL_SHARE = 1
============================================

The project's power check ran the testbench's workload, partial and idle runs on the routed netlist of run full2
(``MUL_SHARE`` = 2), with extracted parasitics at SS, and missed both ratios::

    power: workload  standard cells 12.18 mW
    power: partial   standard cells  8.11 mW, 66.6% of full load (limit 40%)
    power: idle      standard cells  2.17 mW, 17.8% of full load (limit 15%)

Two causes were found.

- **Sharing.** With ``MUL_SHARE`` = 2 full load is one copy every six cycles, and the partial load (one view, one
  primitive every 12 cycles) runs at half that copy rate. With about the same energy per copy, partial power cannot
  fall below half of full load, so the 40% limit cannot be met at this setting. With ``MUL_SHARE`` = 1 full load is one
  copy every three cycles and partial load a quarter of it.
- **Averaging.** The check averaged each run from 100 ns on, so the workload's figure included the programming of
  sixteen view-state entries over AHB, about a quarter of the run at near idle power. The bench now prints where its
  sustained load starts (``FIGURE window_from_ns``), and both the project's check and the sign-off power check average
  from there.

A trial of ``MUL_SHARE`` = 1 through the same flow (whole-run averages) gave 17.2 mW at full load and 7.7 mW partial,
so the full-load figure was diluted by the programming phase in both settings. We set ``MUL_SHARE`` back to 1, the
planned value, and measure over the sustained window.

======================== ================= =================
figure                   ``MUL_SHARE`` = 2 ``MUL_SHARE`` = 1
======================== ================= =================
placed cells             59,538            66,937
setup slack, func, SS    +83.5 ps          +51.0 ps
hold slack, func, FF     +5.4 ps           +7.0 ps
latency (cycles)         38                33
cycles per copy          6.0               3.0
======================== ================= =================

The size now stands 34% over the planned 50,000 placed cells. Of the 66,937 cells, 10,898 are hold buffers, for about 4,600 endpoints: on
the intake inputs, whose minimum input delay is 0 from the mean clock arrival, on the SRAM inputs, and on scan shift
paths between flops on different gated branches. Nothing was added or removed to reach a figure.
