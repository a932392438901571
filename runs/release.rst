===========
Release 1.0
===========

Release 1.0 is run release-3: ``make signoff`` and ``make handoff`` on a clean clone of commit
3940046, in which both levels end SIGNOFF PASS at the release bars. The layouts are those of
run release-2. What changed since then is how the partition is verified, and two figures for
integration.

The partition's testbench
-------------------------

In release-2 the partition was judged by the top-level testbench, with its four instances
tested in place. The partition passed at the ordinary bars, where its own testbench counted as
an extra bench, but its release run (signoff-chan-13) failed on the mutant bar::

    FAIL  mutants      1 of 2 items passed, 569 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Survivor 6 (``bg_valid_q`` stuck at 1 in ``wafer_open``, so that ``bg_first`` alone clears
``st_overflow``) changes nothing at the top's ports, since the top never raises ``bg_first``
without a sample, and the other four change nothing at either level's ports. No run of the
top's bench could therefore reach 26.

We made the partition testbench the partition's own sign-off bench. It now replays command
files that ``tests/gen_chan_cases.py`` writes from the reference model's partition, in seven
runs at the partition's ports, and checks every map word, coefficient and overflow flag
against the model (``tb/README.rst``, section Partition testbench). Power stays measured in
place: the partition's power runs take ``designs/hma_chan_in_top.json``, the top bench with
channel 0 named, so the top's fixed figure for each partition and the power ratios come from
the same activity as before.

==============================  ===========================  ===========================
figure                          top bench, in place          partition testbench
                                (release-2)                  (signoff-chan-15)
==============================  ===========================  ===========================
mutants, all                    25 of 30 (signoff-chan-13)   26 of 30
mutants, control                17 of 20                     17 of 20 (one equivalent)
coverage, lines / branches      98.7% / 98.2% (with the      99.7% / 99.5%
                                extra bench)
RTL simulation                  eleven runs of the top       2.3 s, seven runs
full-load power                 45.908 mW                    45.908 mW (own workload);
                                                             45.908 mW in place
IR drop VDD / VSS               0.030% / 0.046%              0.030% / 0.058%
==============================  ===========================  ===========================

The survivors are 0, 15, 18 and 19 of the 30 and 100, 102 and 109 of the control draw. None
changes an output under inputs that the interface allows; the reasons are in
``tb/README.rst``. The one line not covered is the divider's quotient overflow, which no
division of the engine can reach.

signoff-chan-14 wrote the partition's rows of ``runs/signoff.csv`` at the ordinary bars on
the release-2 build (``--record``, which the sign-off command refuses at a release). It ran
the kit's extra DRC rules as well, 862 rules, with 0 markers.

Current per tap and density
---------------------------

``make tap-current`` counts the current of each supply tap from the segment currents of the
top's IR analysis, across boxes of 10, 15 and 20 um around each tap. The three boxes give the
same figures, and the ten taps of each rail add up to the rail's current of 208.1 mA. The
centre tap of each edge carries 50.0 to 52.9 mA and the others 9.8 to 17.0 mA
(``doc/integration.rst``, section Power).

``make density-report`` runs the kit's density rules on each GDS. On the partition it took
ten minutes and gave, without fill, Activ 33.95%, Metal1 25.20%, Metal2 18.62%, Metal3 21.09%,
Metal4 20.88%, Metal5 7.15%, TopMetal1 9.77% and TopMetal2 0%, under the minimum of each but
GatPoly (25.37%). On the top the run was stopped after 90 minutes, in the windowed Metal3
rules, without a result. A second run on release-3's GDS with 14 threads spent 24 minutes in
the first windowed Metal1 rule alone, about as long as the first run, and was stopped as well.

Run release-3
-------------

Run release-3 ran ``make signoff`` and then ``make handoff`` on a clean clone of commit 3940046,
four threads, in 4,390 s and 16 s; both ended with exit 0. The layouts came out identical to
release-2's (DEF SHA-256 ``86b903d09b88`` for the top and ``f933f3ec58e3`` for the partition,
GDS of the partition ``be1c724a5ed1``), and every figure of the project's own checks, from
flat timing to the power ratios, the hand-off read-back and the Liberty comparison, printed
as in release-2. ::

    SIGNOFF PASS hma_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hma_top: 31 passed; not applicable: frozen, rebuilt, faults

====================================  ==============================  ==============================
figure                                partition (signoff-chan-15)     top (signoff-top-11)
====================================  ==============================  ==============================
verdict                               SIGNOFF PASS, release bars      SIGNOFF PASS, release bars
setup, slow (ns)                      +1.225                          +0.924
hold, fast (ns)                       +0.041                          +0.110
utilization                           53.37%                          84.36%
IR drop VDD / VSS                     0.030% / 0.058%                 0.517% / 0.474%
power (mW)                            45.908                          249.744
coverage, lines / branches            99.7% / 99.5%                   98.6% / 98.6%
mutants, all of 30 / control of 20    26 / 17                         26 / 19
DRC                                   0 markers, extra rules left     0 markers, extra rules left
                                      out at a release                out at a release
record                                pass (signoff-chan-14's rows)   pass
====================================  ==============================  ==============================

The project's own checks and their negative cases all passed, the new ``tap-current`` and
``tap-current-test`` among them. The power ratios are 4.7% (idle) and 61.2% (two-channel), and
the static drop at 1.25 times full load 0.684% on VDD and 0.649% on VSS. ``make handoff``
collected 24 files. CI (``.ci/run``) on a clean clone of the same commit, with four threads
beside the release run, passed 10 steps in 1,471 s.

Not run: the kit's extra DRC rules on the top, and the density rules on the top's GDS.
