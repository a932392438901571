Power on full load, two channels and idle
=========================================

The specification limits idle power to 15% of full load and the two-channel recipe to 65%,
both as cell and SRAM power from final-netlist activity without the pass-through stages. Both
levels were measured with the sign-off command's power check (typical corner, extracted
parasitics), each on one testbench run and inside the window that the run prints:

=============  ===========  =======================================  ====================
case           run          window (FIGURE names)                    window (ns)
=============  ===========  =======================================  ====================
full load      workload     ``accumulate_start_ns`` to ``_end_ns``   25,119.5 to 83,367.4
two-channel    two_channel  ``accumulate_start_ns`` to ``_end_ns``   25,934.9 to 74,474.9
idle           idle         ``idle_start_ns`` to ``idle_end_ns``     23,478.8 to 72,018.8
=============  ===========  =======================================  ====================

Both configurations take the run and its window from three ``[vars]`` entries whose defaults
give full load, so each level's whole sign-off run measures full load. The two other runs
repeat only the power check with the variables set on the command line, as ``make
signoff-power`` does::

    signoff run signoff/hma_top.toml -j 4 --only power -D build=BUILD \
      -D power_run=test=idle -D power_from=idle_start_ns -D power_to=idle_end_ns --out OUT

Every run annotated at least 95% of the pins and passed the clock period checks.

Combining the levels
--------------------

At the top a hardened partition counts at a fixed figure, ``macro_mw`` of the top's
configuration (45.67 mW, the partition's full-load sign-off power), whatever the top's
workload is, so the top's report gives only the top's own cells and SRAMs with it. The
partition was measured on each run where its final netlist stands in the top's testbench as
``dut.u_chan0``. The two-channel run keeps channels 0 and 2 running and disables 1 and 3. A
disabled channel is taken to see what channel 0 sees in the idle run (clocks running, no
samples, its clock gate closed), so its power is the partition's idle figure. The totals are:

* full = top(workload) + 4 x partition(workload)
* two-channel = top(two_channel) + 2 x partition(two_channel) + 2 x partition(idle)
* idle = top(idle) + 4 x partition(idle)

The top's figures leave out the pass-through stages: the 384 flops of ``u_passthrough`` and
the 1,449 repeaters that serve only them (the pass-through clock tree below the branch that
also clocks the pass-through reset synchronizer, the reset fanout, the hold buffers and the
buffers on the bus nets). ``flow/power_ratios.py`` finds the repeaters by tracing the top's
final netlist back from the stages. The root of the pass-through clock tree stays counted,
because it also drives that synchronizer.

Results
-------

Layouts: the partition of commit 6f9f3b6 (its whole sign-off run on d70c9d2 gave the
full-load figure) and the top of commit cba50df (route-top-6). Configurations of commit
d70c9d2 for the partition runs and of commit 06c093b for the top runs. All figures are in
mW. The partition column gives one partition, running or disabled, and the total leaves out
the pass-through.

=============  =========  ================================  ========================  ========
run            top own    pass-through (flops + repeaters)  partition                 total
=============  =========  ================================  ========================  ========
workload       59.324     10.763 (3.598 + 7.165)            45.667 (x4)               241.993
two_channel    58.737     10.758 (3.597 + 7.161)            45.516 (x2), 0.007 (x2)   149.783
idle           12.671     10.758 (3.597 + 7.161)            0.007 (x4)                12.699
=============  =========  ================================  ========================  ========

=============  ===========  =======  ======
ratio          measured     limit    result
=============  ===========  =======  ======
idle           5.2%         15%      met
two-channel    61.9%        65%      met
=============  ===========  =======  ======

``make power-ratios`` on the six output folders printed::

    power: idle / workload = 5.2% (limit 15%) PASS
    power: two_channel / workload = 61.9% (limit 65%) PASS
    power ratios PASS

The partition's idle figure is its leakage alone, because the closed gate in the top stops
its clock. An earlier measurement, on the partition before its outline shrink and the top of
commit 56492f9, gave 5.0% and 61.6%.

Caveats
-------

SRAM power comes from the kit's typical Liberty of the 1024x32 two-port macro
(``typ_1p20V_25C``) with the simulated activity, so the SRAM share is an estimate. Activity
comes from a simulation without cell delays, so glitch power is left out. The combination
rests on the assumption above about the disabled channels, which the top's runs do not check,
because the top counts each partition at a fixed figure.
