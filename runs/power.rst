Power on full load, two channels and idle
=========================================

The specification limits idle power to 15% of full load and the two-channel recipe to 65%,
both as cell and SRAM power from final-netlist activity without the pass-through stages. We
measured both levels with the sign-off command's power check (``--only power``, typical corner,
extracted parasitics), each on one testbench run and inside the window that the run prints:

=============  ===========  =======================================  ====================
case           run          window (FIGURE names)                    window (ns)
=============  ===========  =======================================  ====================
full load      workload     ``accumulate_start_ns`` to ``_end_ns``   25,119.5 to 83,367.4
two-channel    two_channel  ``accumulate_start_ns`` to ``_end_ns``   25,934.9 to 74,474.9
idle           idle         ``idle_start_ns`` to ``idle_end_ns``     23,478.8 to 72,018.8
=============  ===========  =======================================  ====================

The committed configurations have no run or window in ``[power]``, so each level ran on a
copy of its configuration that adds ``workload``, ``from_ns`` and ``to_ns`` taken from three
``[vars]`` entries, set with ``-D`` on the command line::

    signoff run hma_top.toml -j 4 --only power -D build=/var/cache/hma/layouttop/build \
      -D power_run=test=idle -D power_from=idle_start_ns -D power_to=idle_end_ns --out top_idle

Every run annotated 100% of the pins and passed the clock period checks.

Combining the levels
--------------------

At the top, a hardened partition counts with its own run's power (``macro_mw``), whatever the
top's workload is, so the top's report gives only the top's own cells and SRAMs. We measured
the partition separately on each run, where its final netlist stands in the top's testbench as
``dut.u_chan0``. The two-channel run keeps channels 0 and 2 running and disables 1 and 3. We
assume that a disabled channel sees what channel 0 sees in the idle run (clocks running, no
samples, its clock gate closed), so its power is the partition's idle figure. The totals are:

* full = top(workload) + 4 x partition(workload)
* two-channel = top(two_channel) + 2 x partition(two_channel) + 2 x partition(idle)
* idle = top(idle) + 4 x partition(idle)

The top's figures leave out the pass-through stages. These are the 384 flops of
``u_passthrough`` and the 1,629 repeaters that serve only them: the pass-through clock tree
below the branch that also clocks the pass-through reset synchronizer, the reset fanout, the
hold buffers and the buffers on the bus nets. ``flow/power_ratios.py`` finds the repeaters by
tracing the top's final netlist back from the stages. The root of the pass-through clock tree
stays counted, because it also drives that synchronizer.

Results
-------

All figures are in mW. The partition column gives one partition, running or disabled, and the
total leaves out the pass-through.

=============  =========  ================================  ========================  ========
run            top own    pass-through (flops + repeaters)  partition                 total
=============  =========  ================================  ========================  ========
workload       57.866     11.633 (3.446 + 8.187)            45.846 (x4)               241.250
two_channel    57.230     11.627 (3.445 + 8.183)            45.694 (x2), 0.007 (x2)   148.633
idle           11.977     11.628 (3.445 + 8.183)            0.007 (x4)                12.005
=============  =========  ================================  ========================  ========

=============  ===========  =======  ======
ratio          measured     limit    result
=============  ===========  =======  ======
idle           5.0%         15%      met
two-channel    61.6%        65%      met
=============  ===========  =======  ======

``make power-ratios`` on the six output folders printed::

    power: idle / workload = 5.0% (limit 15%) PASS
    power: two_channel / workload = 61.6% (limit 65%) PASS
    power ratios PASS

If only the ``u_passthrough`` flops are left out and their repeaters are counted, the ratios
are 8.1% and 62.9%, so both limits are met either way. The partition's idle figure is its
leakage alone, because the closed gate in the top stops its clock.

Inputs and output folders
-------------------------

The configurations and the RTL and testbench are those of commit 56492f9 (unchanged up to
d3b845c). The partition was measured on its routed layout in
``/var/cache/hma/layoutchan/build``, which predates the outline shrink of 6f9f3b6, and the top
on the layout in ``/var/cache/hma/layouttop/build`` routed after commit 56492f9. The output
folders are ``/var/cache/hma/power/top_workload``, ``top_two_channel``, ``top_idle``,
``chan_workload``, ``chan_two_channel`` and ``chan_idle``.

Caveats
-------

SRAM power comes from the kit's typical Liberty of the 1024x32 two-port macro
(``typ_1p20V_25C``) with the simulated activity, so the SRAM share is an estimate. At full load
the four coverage banks take 26.3 mW and each partition's four banks 26.3 mW, 131.5 mW in all.
Activity comes from a simulation without cell delays, so glitch power is left out. The
combination rests on the assumption above about the disabled channels, which the top's runs
were not used to check, because the top counts each partition at a fixed figure.
