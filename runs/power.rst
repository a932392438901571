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
partition is measured instead in runs where its final netlist stands in the top's testbench.
The bench runs every copy of the partition as that netlist and gives the power of the instance
that the design description names, ``dut.u_chan0``. The two-channel run keeps channels 0 and 2
running and disables 1 and 3, so channel 0 stands for both running channels, and each disabled
channel is measured in a run of its own:

=============  ===========  ======================================  =====================================
partition run  testbench    instance                                design description
=============  ===========  ======================================  =====================================
workload       workload     ``dut.u_chan0``                         ``designs/hma_chan.json``
two_channel    two_channel  ``dut.u_chan0``                         ``designs/hma_chan.json``
idle           idle         ``dut.u_chan0``                         ``designs/hma_chan.json``
disabled       two_channel  ``dut.u_chan1`` and ``dut.u_chan3``     a copy with only ``instance`` changed
=============  ===========  ======================================  =====================================

The partition's configuration takes its design description through the ``[vars]`` entry
``chan_design``, whose default is ``designs/hma_chan.json``. For each disabled channel make
writes the copy to ``BUILD/signoff/designs/hma_chan-u_chanN.json`` (``flow/bench_instance.py``
refuses an instance that is not a partition of the top) and repeats the power check with
``-D chan_design=`` that copy. The totals are:

* full = top(workload) + 4 x partition(workload)
* two-channel = top(two_channel) + 2 x partition(two_channel) + partition(u_chan1) +
  partition(u_chan3)
* idle = top(idle) + 4 x partition(idle)

``flow/power_ratios.py`` refuses runs of another testbench run, over another window, of
another layout or of another netlist than the rest of their level. The top's figures leave out
the pass-through stages: the 384 flops of ``u_passthrough`` and the 1,449 repeaters that serve
only them (the pass-through clock tree below the branch that also clocks the pass-through reset
synchronizer, the reset fanout, the hold buffers and the buffers on the bus nets). The script
finds the repeaters by tracing the top's final netlist back from the stages. The root of the
pass-through clock tree stays counted, because it also drives that synchronizer.

Because ``macro_mw`` is copied by hand, ``make signoff`` compares it with ``power_mw`` of the
partition's whole run in the same make before the top's run starts (``make power-macro``). It
must equal that figure rounded to 0.01 mW, that is, lie within 0.005 mW of it.

Results
-------

Layouts: the partition of commit 6f9f3b6 (DEF SHA-256 ``bae45792b7ff``, its whole sign-off run
on d70c9d2 gave the full-load figure) and the top of commit cba50df (route-top-6). The runs of
the disabled channels used the configuration of this change on 181c9f5 and the same partition
layout, the other partition runs the configuration of d70c9d2, and the top runs that of
06c093b. All figures are in mW. The partition column gives one partition, running or disabled,
and the total leaves out the pass-through.

=============  =========  ================================  ================================  ========
run            top own    pass-through (flops + repeaters)  partition                         total
=============  =========  ================================  ================================  ========
workload       59.324     10.763 (3.598 + 7.165)            45.667 (x4)                       241.993
two_channel    58.737     10.758 (3.597 + 7.161)            45.516 (x2), 0.00705 (u_chan1),   149.783
                                                            0.00705 (u_chan3)
idle           12.671     10.758 (3.597 + 7.161)            0.00705 (x4)                      12.699
=============  =========  ================================  ================================  ========

Both disabled channels draw leakage alone over the window (0.0070548 mW for ``u_chan1`` and
0.0070542 mW for ``u_chan3``, no internal or switching power), because their clock gates stay
closed while channels 0 and 2 accumulate. This is what the earlier combination assumed when it
counted them at the partition's idle run (0.0070522 mW), so the ratio does not move:

================================  =====================  =====================
two-channel figure                before (idle run)      after (own runs)
================================  =====================  =====================
disabled partitions, 2 together   0.0141044              0.0141090
two-channel total                 149.7826               149.7826
two-channel / full load           61.9% (61.8954%)       61.9% (61.8954%)
================================  =====================  =====================

=============  ===========  =======  ======
ratio          measured     limit    result
=============  ===========  =======  ======
idle           5.2%         15%      met
two-channel    61.9%        65%      met
=============  ===========  =======  ======

The partition's idle figure is its leakage alone, because the closed gate in the top stops its
clock. An earlier measurement, on the partition before its outline shrink and the top of commit
56492f9, gave 5.0% and 61.6%.

The static drop at 1.25 times full-load power, which the specification limits to 2% per rail
for both levels together, is 1.25 times the ir check's drop at full load, because the sign-off
command has no setting that scales power and the static drop is linear in the load current.
From the whole runs above (top 0.626% on VDD and 0.5195% on VSS, partition 0.0349% and 0.0513%)
it is 0.826% on VDD and 0.713% on VSS, with the two levels' worst drops added although they lie
at different places. ``make power-report`` writes these tables, the cell and SRAM split of
every case and the drop at 1.25 times to ``BUILD/handoff/power.rst`` from the runs of ``make
signoff``, and ``make signoff`` writes it through ``signoff-power``.

Caveats
-------

SRAM power comes from the kit's typical Liberty of the 1024x32 two-port macro
(``typ_1p20V_25C``) with the simulated activity, so the SRAM share is an estimate. Activity
comes from a simulation without cell delays, so glitch power is left out. Channel 2 is counted
at channel 0's two-channel run and was not measured as its own instance. The top's power and ir
checks count every partition at ``macro_mw`` in every case, so the top's IR run is at full load
and the top's own report of the two-channel and idle runs is of no use without the partitions'
runs. The disabled channels' runs of this record took their copies of the design description
from a folder outside the project, and their reports then do not list it among their inputs, so
only the make rule ties such a run to its instance.
