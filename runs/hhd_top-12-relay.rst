hhd_top run 12: relay in the report merge
=========================================

The top was laid out by make at 6 threads with the report merge's relay
register (commit ``a1e7835``) on the partition of the same commit, whose
synthesized netlist is unchanged. The router ended with 0 violations. A whole
sign-off run was started on it and stopped during drc, so nothing was
recorded. The lines below come from that run's output.

The report merge's paths met at every corner. The worst setup path at SS
moved to the register link:

   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.032995 ns (at least 0), u_link_stage1.hub_req$_DFF_P_/QN
           to clockgate$_1249/ENA; 9 of 34093 endpoints miss, by 0.117 ns in all

=============================  ==============  ==============
                               run 11          run 12
=============================  ==============  ==============
worst setup at SS (ps)         -69.4           -33.0
failing endpoints              50              9
worst path                     queue 3 head    link stage 1
                               to front stage  to hub clock gate
=============================  ==============  ==============

Both link stages stood beside the bridge (stage 0 at x = 120.8 um, stage 1
at x = 64.6 um), so the second one drove 422 um to the clock gate of the
hub's state register at (487.0, 8.1) in one cycle, through about 20
repeaters (0.44 ns). The plan gives each stage about 250 um. The second
failing path (-7.2 ps) runs from link stage 0 to the bridge's read data on
``axi_clk``, 11 um apart, through seven hold buffers that the flow added for
the clock crossing's 50 ps of uncertainty.

The link stages are now held at a third and two thirds of the way from the
west end to the hub during global placement (run 13).

What this run does not show:

* Its power and IR figures are void. The partition's sign-off ran at the same
  time and had emptied its folder, so the top's power run read no power for
  the four partitions (0 mW each in ``power/instances.tsv``) and the drop
  fell to 2.20% (VDD) and 1.91% (VSS), at the top's own cells in the center.
  The partition's run was then stopped by the machine's memory limit.
* drc did not finish, and ``levels`` did not run.
