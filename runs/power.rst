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
configuration (45.91 mW since the closure layouts, 45.67 mW before; the partition's full-load sign-off power), whatever the top's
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
partition's full-load run in the same make before the top's run starts (``make power-macro``).
It must equal that figure rounded to 0.01 mW, that is, lie within 0.005 mW of it. Since
release 1.0 the partition's own sign-off runs its own testbench, so every partition power run
(full load, two-channel, idle and the disabled channels) is a power run of its own in place,
through ``designs/hma_chan_in_top.json`` (the top's testbench with channel 0 named); the
full-load one also gives the partition's static drop. Run release-3 gave the same figures as
release-2 below.

Results
-------

Run release-2 (``make signoff`` on a clean clone of commit bdb3afb) measured every case on the
final layouts (top DEF SHA-256 ``86b903d09b88``, partition ``f933f3ec58e3``), with the disabled
channels in runs of their own. ``make power-report`` wrote the tables below to
``build/handoff/power.rst``. All figures are in mW; a partition row gives one instance, and the
total leaves out the pass-through.

=============  =========  ============  ===============================  ========
case           top own    pass-through  partition                        total
=============  =========  ============  ===============================  ========
full load      55.285     10.819        45.908 (x4)                      238.919
two-channel    54.808     10.814        45.756 (x2), 0.007 (u_chan1),    146.335
                                        0.007 (u_chan3)
idle           11.087     10.815        0.007 (x4)                       11.115
=============  =========  ============  ===============================  ========

=============  ====================  ====================  =======  ======
ratio          earlier (06c093b)     release-2             limit    result
=============  ====================  ====================  =======  ======
idle           5.2%                  4.7%                  15%      met
two-channel    61.9%                 61.2%                 65%      met
=============  ====================  ====================  =======  ======

The SRAMs take 131.484 mW of full load (55.0%, an estimate). The top's own power fell from
59.324 to 55.285 mW at full load with the shorter wiring of the closure layout (4.520 to
3.740 mm) and the reset tree. The static drop at 1.25 times full load, both levels' worst
drops added, is 0.684% on VDD and 0.649% on VSS against 2% (top 0.517% and 0.474% at full
load, partition 0.030% and 0.046%).

The earlier figures, on the top of commit cba50df (route-top-6) and the partition of commit
6f9f3b6, were:

=============  =========  ================================  ================================  ========
run            top own    pass-through (flops + repeaters)  partition                         total
=============  =========  ================================  ================================  ========
workload       59.324     10.763 (3.598 + 7.165)            45.667 (x4)                       241.993
two_channel    58.737     10.758 (3.597 + 7.161)            45.516 (x2), 0.00705 (u_chan1),   149.783
                                                            0.00705 (u_chan3)
idle           12.671     10.758 (3.597 + 7.161)            0.00705 (x4)                      12.699
=============  =========  ================================  ================================  ========

Both disabled channels drew leakage alone over the window (0.0070548 mW for ``u_chan1`` and
0.0070542 mW for ``u_chan3``), as the earlier combination had assumed when it counted them at
the partition's idle run (0.0070522 mW); the two-channel ratio did not move (61.8954%).

Caveats
-------

SRAM power comes from the kit's typical Liberty of the 1024x32 two-port macro
(``typ_1p20V_25C``) with the simulated activity, so the SRAM share is an estimate. Activity
comes from a simulation without cell delays, so glitch power is left out. Channel 2 is counted
at channel 0's two-channel run and was not measured as its own instance. The top's power and ir
checks count every partition at ``macro_mw`` in every case, so the top's IR run is at full load
and the top's own report of the two-channel and idle runs is of no use without the partitions'
runs. The disabled channels' runs take their copies of the design description from the build
folder; where that folder lies outside the project, their reports do not list the copy among
their inputs, and only the make rule ties such a run to its instance.
