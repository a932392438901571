First synthesis and the polynomial order
========================================

The partition was synthesized alone at each legal polynomial order on the first complete RTL
(commit 3e89a19), flat, at the slow corner with the 9.7087 ns clock, with the project's
synthesis script in ``tools/``. The estimate in the plan is 17,000 cells a partition.

=====  ======  =====================================
order  cells   note
=====  ======  =====================================
1      18,504  nearest the estimate, 9% over
2      22,341  the plan's value, 31% over
3      25,892  52% over
=====  ======  =====================================

Of the 22,341 cells at order 2, the refit engine with its floating-point units takes about
10,950, the background evaluator 5,080, the partition's own registers and weighting 3,290 and
the four banks with their wrappers 2,450. The refit engine is the same at every order apart
from its register file, so the order moves the count mostly through the Horner multipliers.

``POLY_ORDER`` is set to 1 (commit a7b8bae). Neither order comes to 17,000, and the design is
neither padded nor cut to get there. With the flow's register policy (registers kept by name
for the RTL comparison) the partition comes to 18,733 cells and 2,924 registers at commit
1e0dc91, ``make synth-chan``.

The top's own logic, with the partitions as black boxes, synthesized to 17,275 cells
(3,802 registers) at commit 35e83bb against the estimate of 13,000. The largest parts are the
configuration copies and read-back (about 4,100 cells), the CORDIC (4,400), the readout skid
buffer (2,500 to 2,900), the per-channel scatter registers (2,500) and the coverage banks
(1,700). At commit 1e0dc91 ``make synth-top`` gives 18,260 cells and 4,219 registers.
