==============================
Gaillardia-HMA specification
==============================

Gaillardia-HMA is the haze map accumulator of an unpatterned-wafer scanner. It takes one
haze sample per core cycle, converts the polar position of the sample to a pixel of a
64 x 64 wafer map with bilinear weights, adds the weights into a coverage map and, for each of
four detector channels, adds the background-corrected haze into that channel's map. A
radial background polynomial is refitted at the end of every spiral ring. Finished maps
leave over AXI4-Stream and are cleared as they are read. Configuration and status sit behind
AXI4-Lite. The block also carries the 192-bit defect-candidate bus of the acquisition block
through two pipeline stages on its own clock.

The block is built in IHP SG13G2 at 103 MHz. What is seen at the ports and registers is
specified in *Gaillardia-HMA interface*, and chip-level use in *Gaillardia-HMA integration
notes*.


Levels
======

The design has two levels. The top contains four copies of one hardened partition, one for
each channel.

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 48

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``hma_top``
     - 1
     - sample input, CORDIC, pixel split and weights, coverage banks, scatter to the
       partitions, readout sequencer, AXI4-Lite slave and registers, root clock gates,
       pass-through stages
   * - partition
     - ``hma_chan``
     - ``u_chan0`` (NW), ``u_chan1`` (NE), ``u_chan2`` (SW), ``u_chan3`` (SE)
     - background polynomial, ring sums and refit engine, residual weighting, four
       accumulate banks, readout of its own map

Polynomial order is the parameter ``POLY_ORDER`` of ``hma_chan``, with a legal range of 1 to 3.
The plan took 2. The first synthesis of the partition gave about 18,400 cells at order 1, 22,000
at order 2 and 25,900 at order 3 against the estimate of 17,000 (runs/synthesis.rst), so the
built value is 1, the order that comes nearest. The top passes it down unchanged. Every bank is the two-port macro
``RM_IHPSG13_2P_1024x32_c2_bm_bist`` behind the wrapper ``hma_bank_ram``. Clock gates use
``sg13g2_slgcp_1`` behind ``hma_clock_gate`` and synchronizers are ``hma_sync``.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 48

   * - Clock
     - Port
     - Frequency
     - Reaches
   * - core
     - ``core_clk``
     - 103 MHz (9.7087 ns)
     - everything except the two below; the partitions through root gates
   * - AXI4-Lite
     - ``lite_clk``
     - 51.5 MHz (19.4174 ns)
     - the AXI4-Lite slave only
   * - pass-through
     - ``pt_clk``
     - 125 MHz (8.0 ns)
     - the two pass-through stages only
   * - scan shift
     - all three
     - 20 MHz (50 ns)
     - every flop, in the shift mode

The lite clock is the core clock divided by two outside the block, with its rising edges
aligned to every second rising edge of the core clock at the block's pins. The two are synchronous,
so every path between the core and lite domains is timed at the core period and none has an
exception. The configuration registers sit in the core domain and the AXI4-Lite state
machine in the lite domain. The pass-through clock is asynchronous to both, and no signal
passes between it and the other two clocks.


Resets
======

Each domain has its own active-low reset pin (``core_rst_n``, ``lite_rst_n``,
``pt_rst_n``). A reset is asserted asynchronously and released through a two-stage
``hma_sync`` in its own domain. The partitions receive the synchronized core reset as
``rst_n``. In ``test_mode`` the synchronized resets are held inactive.

The registers that cross between the core and lite domains are the lite request, address,
write data, strobes and direction on one side, and the core acknowledge, read data and
response on the other. These registers and all state that feeds them take a second,
fully synchronous reset. Its assertion and its release both pass a plain two-flop
synchronizer that has no asynchronous clear, so an asynchronous reset of one domain can never
change a crossing register between two clock edges. Such a register is cleared at the third
rising edge of its clock after the reset pin falls. The rest of each domain clears at once.
The lite slave sees the core reset only through the core domain's synchronizer, so its readies
and responses change only at ``lite_clk`` edges.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 24 56

   * - Pin
     - Minimum low time
     - Reason
   * - ``core_rst_n``
     - 8 core cycles
     - Two cycles pass the synchronous-assertion synchronizer and the crossing registers
       clear at the third. The remaining cycles make sure that at least two lite edges see
       the core domain in reset through that synchronizer, so that the lite slave stops
       accepting and answers with SLVERR both a waiting transfer and any item it took at the
       first two lite edges after the pin fell.
   * - ``lite_rst_n``
     - 4 lite cycles
     - Two cycles pass the synchronizer, and the crossing registers and the slave are
       cleared on at least two edges after that.
   * - ``pt_rst_n``
     - 4 pass-through cycles
     - Both stages clear at once. The length leaves the release synchronizer in its reset
       state for at least two edges.

A reset of one domain alone has these effects:

* A core reset clears the sample pipelines, the ring sums and refit state, the wafer state,
  the overflow flags and counters, and sets the configuration registers to their reset
  values. When it is released, the clear sweep writes zero to all 1024 words of all 20
  banks, whatever the channel enables. The sweep takes 1024 cycles of port B writes. Its
  first write is at the first edge after the reset is released at the bank, and in release 2.2
  at the second (section Memory test). A bank counts as sweeping from the assertion of the
  reset to its last sweep write, so ``st_busy``, ``STATUS`` bit 0 and the top's own sweep flag
  are 1 through the reset and the sweep without a gap. ``smp_ready`` stays low until
  every bank has finished, which the top knows from its own sweep and from ``st_busy`` of all
  four partitions. It rises no later than 1040 core cycles after ``core_rst_n`` rises.
* A lite reset returns the AXI4-Lite slave to idle and keeps the configuration.
* A pass-through reset zeroes both pass-through stages and has no other effect.

No port accepts a transfer while the logic behind it is in reset. The rules at each port,
and the fate of a transfer in flight when a reset arrives, are given in *Gaillardia-HMA
interface*, section Resets at the ports.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Behaviour
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - every clock gate open through its test enable (``SCE`` tied to ``scan_en``), reset
       synchronizers bypassed so that every reset is inactive, every bank's memory enables
       held low (``MEN & ~test_mode``), all clocks at 50 ns

``func`` is the main mode for timing and sign-off.


Sample path
===========

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Quantity
     - Format
     - Scale
   * - radius ``r``
     - unsigned 16 bits
     - 2^16 is the half width of the map
   * - angle ``a``
     - unsigned 16 bits
     - 2^16 is one turn, increasing along the spiral
   * - haze, each channel
     - unsigned 16 bits
     - haze units
   * - CORDIC ``x``, ``y``
     - signed 22 bits
     - 1/16 of a radius unit
   * - CORDIC ``z``
     - signed 22 bits
     - 2^-20 turn
   * - pixel ``px``, ``py``
     - signed
     - -1 to 63 for any radius
   * - offsets ``fx``, ``fy``
     - unsigned 4 bits
     - 1/16 pixel
   * - weights
     - unsigned Q1.8, 9 bits
     - 0 to 256, 256 is 1.0
   * - coverage sum
     - unsigned 32 bits
     - weight units
   * - ``rho``
     - unsigned Q0.16
     - radius / 2^16
   * - coefficients ``c0`` to ``cN``
     - signed 32 bits, Q20.12
     - haze units, value = integer / 4096
   * - background ``b``
     - signed 21 bits
     - haze units
   * - residual
     - signed 18 bits
     - haze units, saturated
   * - weighted term ``t``
     - signed 18 bits
     - sign-extended to 32 bits
   * - channel sum
     - signed 32 bits
     - haze units
   * - ring count, radius sum, haze sum
     - unsigned 32, 48, 48 bits
     - wrap modulo their width
   * - refit arithmetic
     - IEEE 754 binary32
     - see section Refit

The sample word carries the radius in ``smp_data[15:0]``, the angle in ``[31:16]`` and the
haze of channels 0 to 3 in 16-bit fields from bit 32 up.

CORDIC
------

The CORDIC rotates the vector (r, 0) by the angle. The two top angle bits select a quadrant
and the rest start the rotation.

* ``q = a[15:14]``, ``z0 = {a[13:0], 4'b0000}``, so ``z0`` lies in [0, 2^18 - 16], that is
  [0, 90) degrees.
* ``x0 = (r * 39797) >> 12`` (unsigned product, floor) and ``y0 = 0``. The constant is
  ``round(2^16 / K)``, where K = 1.64676026 is the gain of 16 micro-rotations (the product of
  sqrt(1 + 2^-2i) for i = 0 to 15). The output is therefore in units of 1/16 of a radius unit.
* For i = 0 to 15, if ``z >= 0`` then ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)`` and
  ``z' = z - ATAN[i]``. Otherwise ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)`` and
  ``z' = z + ATAN[i]``. Here ``>>>`` is an arithmetic shift (floor).
* Two micro-rotations are done per pipeline stage, in 8 stages.
* The quadrant is applied last: q = 0 gives (X, Y) = (x, y), q = 1 gives (-y, x), q = 2 gives
  (-x, -y) and q = 3 gives (y, -x), in 22-bit arithmetic, which cannot overflow.

``ATAN[i] = round(atan(2^-i) / (2 pi) * 2^20)``. The table below was computed in Python
with that expression. Its sum is 290924, above the 2^18 of a quarter turn, so every start
angle converges.

.. list-table:: CORDIC angle table
   :header-rows: 1
   :widths: 10 20 30 10 20 30

   * - i
     - ATAN[i]
     - atan(2^-i), degrees
     - i
     - ATAN[i]
     - atan(2^-i), degrees
   * - 0
     - 131072
     - 45.000000
     - 8
     - 652
     - 0.223811
   * - 1
     - 77376
     - 26.565051
     - 9
     - 326
     - 0.111906
   * - 2
     - 40884
     - 14.036243
     - 10
     - 163
     - 0.055953
   * - 3
     - 20753
     - 7.125016
     - 11
     - 81
     - 0.027976
   * - 4
     - 10417
     - 3.576334
     - 12
     - 41
     - 0.013988
   * - 5
     - 5213
     - 1.789911
     - 13
     - 20
     - 0.006994
   * - 6
     - 2607
     - 0.895174
     - 14
     - 10
     - 0.003497
   * - 7
     - 1304
     - 0.447614
     - 15
     - 5
     - 0.001749

Pixel split and weights
-----------------------

The map covers [-2^16, 2^16) radius units on both axes with pixels of 2^11 radius units,
which are 2^15 CORDIC units. Pixel centres lie at half pixels. For each axis the pixel step forms
``T = X + 2^20 - 2^14``, then ``px = T >>> 15`` (signed floor) and ``fx = T[14:11]``, and the
same for Y. For any radius up to 65535, ``px`` and ``py`` lie in -1 to 63.

The four footprint pixels and their weights are:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Weight
     - Value
     - Pixel
   * - ``w00``
     - ``(16 - fx) * (16 - fy)``
     - (px, py)
   * - ``w10``
     - ``fx * (16 - fy)``
     - (px + 1, py)
   * - ``w01``
     - ``(16 - fx) * fy``
     - (px, py + 1)
   * - ``w11``
     - ``fx * fy``
     - (px + 1, py + 1)

The four weights add up to exactly 256. Pixel (x, y) lies in bank ``b = 2*y[0] + x[0]`` at
address ``{y[5:1], x[5:1]}``, so the four footprint pixels always fall in four different
banks. A footprint pixel with a coordinate outside 0 to 63 gets weight 0. Its bank still
follows the parity of the unclamped coordinates, and its address is formed from the
coordinates clamped to 0 to 63, so every bank sees exactly one operation per sample and the
zero-weight operation changes nothing.

As an example, a sample at radius 0 gives X = Y = 0, so ``T = 1032192``, ``px = py = 31`` and
``fx = fy = 8``. The sample lands on the corner of pixels 31 and 32 with weight 64 in each:
pixel (31, 31) in bank 3 at address 495, (32, 31) in bank 2 at address 496, (31, 32) in bank 1
at address 527 and (32, 32) in bank 0 at address 528.

The coverage map holds unsigned 32-bit sums of the weights. Its bank index and address are
the ones above.


Pipeline and latency
====================

Radius, haze and the ring-start flag go to the partitions straight after the input register,
so that the background is evaluated while the CORDIC runs. Addresses and weights follow once
the weights are formed. The block never stalls internally, so ``smp_ready`` stays high
whenever the block is accumulating, apart from the cycle held for a configuration write
(*Gaillardia-HMA interface*, section Sample stream). Edges are counted from the edge that
accepts a sample.

.. list-table:: Pipeline (core clock edges)
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Top
     - Partition
   * - E0
     - sample accepted into the input register (``smp_valid`` and ``smp_ready``)
     -
   * - E1
     - first CORDIC stage; ``bg_*`` registered for the partitions
     -
   * - E2 to E8
     - CORDIC stages 2 to 8
     - E2 captures ``bg_*``; Horner evaluation and residual follow
   * - E9
     - pixel split and weights
     - residual waits
   * - E10
     - scatter registers; coverage read issued
     -
   * - E11
     - spine stage for all channels; coverage read data registered
     -
   * - E12
     - coverage sum written
     - input register captures ``sc_*``
   * - E13
     -
     - bank read issued; weighted term registered
   * - E14
     -
     - read data registered
   * - E15
     -
     - sum written through port B

All channels take the spine stage at E11, although only the south pair needs it, so that
channels stay aligned. The latency from sample acceptance to the last SRAM write is 15
cycles, against the limit of 20.
From release 2.1 a coalesced write holds the terms of up to six samples, and it counts from the
earliest of them. A channel map term then reaches its SRAM within 20 cycles and a coverage term
within 17 (section Banks and forwarding). The channel maps have no cycle left, so a later stage
in the channel path must lower the limit of skipped writes with it.

.. list-table:: Latencies
   :header-rows: 1
   :widths: 60 40

   * - From and to
     - Cycles
   * - sample accepted to coverage write
     - 12 core
   * - sample accepted to channel map write
     - 15 core
   * - ring-start sample at the partition (E2) to the refit's coefficient write
     - at most 480 core
   * - refit engine start to result
     - at most 460 core, at order 3
   * - readout request captured by a partition (edge R) to its read data register
     - 3 core (top captures at R + 4)
   * - ``cfg_coef_sel`` to ``st_coef``
     - 2 partition clock edges
   * - readout command taken to ``smp_ready`` low
     - 1 core
   * - readout command taken to the first beat offered
     - at most 40 core
   * - gap between beats of one map, ``m_axis_tready`` high, also after it has been low
     - 0: the next beat is offered at the edge after each taken beat that is not the last
       of its map
   * - last beat transferred to ``smp_ready`` high
     - 1 core
   * - gap between maps, ``m_axis_tready`` high
     - at most 8 core
   * - command or configuration write taken to ``STATUS`` showing it
     - 1 core
   * - AXI4-Lite address and data held to response, no other access waiting, core not in
       reset
     - at most 8 lite
   * - clear sweep
     - 1024 core
   * - ``core_rst_n`` rising to ``smp_ready`` high
     - at most 1040 core
   * - pass-through, ``pt_in`` to ``pt_out``
     - exactly 2 pass-through


Banks and forwarding
====================

Each bank reads on port A and writes on port B. A read issued at edge t gives data that is
registered at t + 1. The sum of that data, or of a forwarded sum, and the new term is written
at t + 2 and also registered. The accumulate loop (read-data register, a 32-bit add and the
forwarding select) is one cycle by design.

An operation at distance 1 from an earlier one on the same address takes the previous sum from
the write register, and one at distance 2 takes it from one register further back. The
matches are decoded one cycle early from registered addresses. A read whose data a forwarded
sum replaces is not issued (port A ``MEN`` low). The macro has no conflict handling, and a
read on the edge of a write to the same address, which distance 2 would give, is not defined
to leave the write intact. Operations at distance 3 or more read the memory. ``hma_bank_ram``
asserts that port A never reads the address that port B writes on the same edge. Skipping
the read also saves most read energy in steady scanning, where successive samples hit the
same pixels.

From release 2.1 a bank also coalesces writes. When the operation one behind accumulates onto
the same word, its sum replaces the one now on port B at the next edge, so port B skips that
write (``MEN`` low) and the next operation takes the sum from the write register, as any
distance-1 operation does. At most five writes in a row are skipped, then one is made. A term
therefore reaches the memory at most five cycles after release 2.0 would have written it, and
the memory holds release 2.0's contents at the end of every run of operations on one word. The
skip is decided from registers alone (the distance-1 match of the operation behind, which the
read stage already holds, and a three-bit count of skipped writes), so port B's enable gains two
gates and the accumulate loop is unchanged. The write ahead of a readout clear is never skipped,
because a clear takes no sum from the write register, and readout never follows an accumulate to
the same word by fewer than three operations anyway.
A clear's own write of zero can be skipped when an accumulate onto the same word follows it
directly, which then writes ``0 + term``. A core reset clears the pipeline, and the clear sweep
that follows writes every word, so a skipped write that is pending at reset changes nothing that
is kept. In ``test_mode`` both ports stay disabled, as before.

Sums wrap modulo 2^32. A sticky overflow flag for each map records a wrap, as an unsigned
carry for coverage and a signed overflow for the channel maps. Readout uses the same two
ports with a zero term and a forced write of zero.


Background and residual
=======================

The partition evaluates ``b(rho) = c0 + c1 rho + ... + cN rho^N`` with ``rho = r / 2^16`` and
N = ``POLY_ORDER``, in Horner form with one multiplier for each order:

#. ``acc = cN``.
#. For k = N - 1 down to 0: ``p = acc * r`` (signed 32 bits by unsigned 16 bits, giving a
   48-bit signed product), then ``p = (p + 2^15) >>> 16``, then ``acc = sat32(p + ck)``. The
   sum is formed in 34 bits and saturated to signed 32 bits.
#. ``b = (acc + 2^11) >>> 12``, a 21-bit signed integer.
#. ``residual = sat18(haze - b)``, saturated to [-131072, 131071].

Each order takes two pipelined cycles (a multiply register and an add register), so the
throughput stays one sample per cycle at any order. For each bank the weighted term is
``t = (residual * w + 128) >>> 8`` with the bank's weight ``w``. It fits 18 bits signed, and is
sign-extended and added to the channel sum modulo 2^32. A signed overflow of the add sets
the channel's sticky overflow flag.

A sample is evaluated entirely with one coefficient set, the one active when the partition's
input register captures it (E2). Which set that is follows section Refit.


Longest scan without overflow
=============================

A full-weight sample is one that hits a pixel centre (``fx = fy = 0``) and adds 256 to it.
The worst pixel is one that every sample hits at full weight, at one sample per core cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Map
     - Samples that fit
     - Sample that sets the flag
     - Scan time at 103 MHz
   * - coverage
     - 2^24 - 1 = 16777215 full-weight samples
     - the 2^24th
     - 0.1629 s
   * - channel
     - 16384 full-weight samples at full-scale residual (either sign)
     - the 16385th
     - 159.1 us

Coverage wraps when 256 n reaches 2^32. A channel sum of 16384 samples is 131071 * 16384 =
2147467264 for a positive residual, below 2^31 - 1, and -131072 * 16384 = -2^31 for a
negative one, which still fits. Samples that are spread over the footprint, or residuals below
full scale, give proportionally longer scans.


Wafers and rings
================

A wafer opens with its first accepted sample after a reset or after a readout ends. That
sample carries ``bg_first`` and never ``bg_ring_start``. The wafer closes when its readout
ends.

A sample other than the first of a wafer whose angle is lower (unsigned) than the angle of the
previous accepted sample is a ring boundary. The top takes it as a ring start, with
``bg_ring_start``, only if at least 512 samples have been accepted since the last ring start
that was taken, or since the first sample of the wafer. Counting that earlier sample as index
0, the boundary sample must have index 512 or more. A boundary that comes sooner is ignored,
and its samples join the next ring, so every refit has at least 512 samples. The top counts
the ring starts it takes (``RING_COUNT``).

The first sample of a wafer loads the active coefficient set from the configuration (initial
coefficients 0 to N), loads the refit state (``theta_i = i2f(coef_init_i) * 2^-12`` and
``P = PSCALE * I`` with +0 off the diagonal), clears the ring sums, cancels any pending
coefficient switch and runs no refit. It is counted in the ring sums of the new ring.

Every sample adds to the ring sums: the count (32 bits), the sum of radius (48 bits) and the
sum of the channel's haze (48 bits), all unsigned and wrapping. A ring-start sample latches
the sums of the samples before it, restarts the sums with itself and starts the refit.


Refit
=====

The refit is one step of recursive least squares with forgetting factor lambda, fed with the
point (mean rho, mean haze) of the finished ring. A sequential engine computes it in IEEE 754
binary32 with one multiplier, one adder (a subtraction adds the second operand with its sign
flipped), one divider, an integer-to-float converter and a float-to-fixed converter. The
rules differ from the standard only as follows:

* rounding is always to nearest even;
* a denormal input reads as zero of its sign;
* a result whose magnitude after rounding to 24 significant bits (with unbounded exponent)
  is below 2^-126 is flushed to zero of its own sign, and one that overflows becomes infinity;
* an invalid operation and every operation with a NaN input give the NaN ``0x7FC00000``;
* ``i2f`` converts the count and the two 48-bit sums as unsigned integers and the initial
  coefficients as signed 32-bit integers, rounding to nearest even;
* multiplication by 2^-16, 2^-12 and 4096.0 is an ordinary multiplication.

P is symmetric and only its upper triangle is stored, so ``P_ij`` and ``P_ji`` are the same
word. With D = N + 1 coefficients, the engine runs this microprogram. Sums are accumulated
left to right exactly in the order written.

#. ``fn = i2f(count)``, ``fsr = i2f(sum_radius)``, ``fsh = i2f(sum_haze)``.
#. ``m = (fsr / fn) * 2^-16`` and ``y = fsh / fn``.
#. ``phi_0 = 1.0`` and ``phi_k = phi_(k-1) * m`` for k = 1 to N.
#. For i = 0 to N, ``g_i = P_i0 * phi_0``, then ``g_i = g_i + P_ij * phi_j`` for j = 1 to N.
#. ``s = g_0 * phi_0``, then ``s = s + g_i * phi_i`` for i = 1 to N. If the sign bit of ``s``
   is set (``-0`` included), ``s = +0``.
#. ``tr = P_00``, then ``tr = tr + P_ii`` for i = 1 to N. ``lam = LAMBDA`` if
   ``tr <= 4096.0`` (2^12, ``0x45800000``), else ``lam = 1.0`` and the guard is held. A NaN
   or +inf trace gives 1.0 and holds the guard.
#. ``d = lam + s`` and ``rr = 1.0 / d``.
#. ``k_i = g_i * rr`` for every i.
#. ``yh = theta_0 * phi_0``, then ``yh = yh + theta_i * phi_i`` for i = 1 to N, and
   ``e = y - yh``.
#. ``theta_i = theta_i + k_i * e`` for every i.
#. ``il = 1.0 / lam``.
#. For every i <= j, ``P_ij = (P_ij - k_i * g_j) * il``, with the old ``P_ij`` on the right.
   Then, if the guard is held and ``LAMBDA < 1.0`` (false for a NaN), ``P_ii = P_ii + 2^-8``
   (``0x3B800000``) for every i, on the new ``P_ii``.
#. ``coef_i = f2fix(theta_i * 4096.0)``. ``f2fix`` rounds to the nearest integer (ties to
   even) and saturates to [-2^31, 2^31 - 1]. Infinities saturate and a NaN gives 0.
#. The new coefficients become the pending set.

The hardware may interleave steps 10 and 12, but every single operation and its operands are
exactly as listed. The ``k_i`` and ``g_j`` used are the values of steps 4 and 8.

The clamp in step 5, the trace guard in step 6 and the increment in step 12 keep the
arithmetic stable on long scans. With lambda below 1, P grows in the directions that a slowly
moving spiral hardly excites (the higher coefficients), rounding can make ``x'Px`` negative,
and the update then drives P negative. Holding lambda at 1.0 while the trace exceeds 4096
stops the growth. While lambda is held, the excited directions keep gathering information and
their part of P keeps shrinking, so P would become too ill-conditioned for single precision.
The increment of 2^-8 on the diagonal bounds that part from below. It acts as a small random
walk of the coefficients and costs D additions in a guarded refit. The symmetric storage keeps
P symmetric by construction. The comparison against double precision that must cover this is
named in *Gaillardia-HMA design review*, case S1.

Refit timing
------------

The ring-start sample has index 0 in its ring. Samples with index 0 to 511 use the old
coefficient set, and samples with index 512 or more use the new one. The switch point is thus
fixed in samples and does not depend on gaps in the sample stream. A first sample of a wafer
cancels a pending switch.

The latch, the refit, the conversion and the coefficient write together take at most 480
cycles from the ring-start sample entering the partition (its E2). At one sample per cycle the
sample with index 512 reaches E2 512 cycles after the ring start, so the new set is ready with
32 cycles to spare. The engine itself finishes within 460 cycles of its start at order 3,
which leaves 20 cycles for the latch and the write. Because taken ring starts are at least 512
samples apart, the switch always happens before the next refit starts, and the engine is idle
whenever a ring start arrives. RTL assertions must check both conditions in every run.

A readout lasts at least 2048 cycles, so a refit started in the last ring of a wafer has ended
before the next wafer opens. Its result stays pending and is cancelled by that wafer's first
sample. A first sample that found the engine busy would abandon the refit in progress.


Readout
=======

A readout command is taken when ``CMD`` bit 0 is written with 1, unless a readout, the clear
sweep or a memory test runs. It is also taken with no wafer open, and then sends maps of zeros. When the
command is taken, ``smp_ready`` falls on the next cycle, and the sequencer waits until no
sample is left in any pipeline stage of the top or the partitions. It then sends map 0
(coverage) and then the map of each enabled channel c as map c + 1, in increasing c. A sample
accepted at the edge that takes the command belongs to the wafer that is read out.

A map is 2048 beats in raster order. Beat ``i = 32*y + c`` carries pixel (2c, y) in
``tdata[31:0]`` and pixel (2c + 1, y) in ``tdata[63:32]``. They are read from banks
``{y[0], 0}`` and ``{y[0], 1}`` at address ``{y[5:1], c}`` and cleared behind the read. For
example, beat 33 carries pixels (2, 1) and (3, 1) from banks 2 and 3 at address 1. The stream
format is given in *Gaillardia-HMA interface*, section Readout stream.

The sequencer issues reads against credit into a skid buffer, so ``m_axis_tready`` can fall at
any time without loss or duplication. A partition captures a request at edge R and presents
the data from a register loaded at R + 3, and the top captures it at R + 4. The readout ends
when the last beat of the last map has been transferred. The wafer then closes, the flags and
counters keep their values until the next wafer opens, and ``smp_ready`` rises at the next
edge.


Configuration
=============

The registers (*Gaillardia-HMA interface*, section Registers) live in the core domain. The top
forwards each channel's settings to its partition over a registered configuration bus
(``cfg_write``, ``cfg_addr``, ``cfg_wdata``). Configuration words 0 to 3 are the initial
coefficients, 4 is ``PSCALE`` and 5 is ``LAMBDA``. A written value is used from the next wafer
on, since configuration writes are refused while a wafer is open. Current coefficients come
back on ``st_coef``, selected by ``cfg_coef_sel``.

The lite slave and the core side exchange one access at a time over a four-phase handshake
(level request, level acknowledge). When a write and a read are both waiting, the write is
served first.


Identification
==============

The read-only register ``ID`` tells software which block it is talking to and which release.
It came with release 1.1. Its address and field positions are given in *Gaillardia-HMA
interface*, section Registers, and its values are these:

.. list-table:: ``ID`` in releases 1.1 to 2.2
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Field
     - Release 1.1
     - Release 1.2
     - Release 2.0
     - Release 2.1
     - Release 2.2
   * - block code
     - 0x484D, the ASCII letters "HM"
     - 0x484D
     - 0x484D
     - 0x484D
     - 0x484D
   * - major release number
     - 0x01
     - 0x01
     - 0x02
     - 0x02
     - 0x02
   * - minor release number
     - 0x01
     - 0x02
     - 0x00
     - 0x01
     - 0x02

Release 1.1 therefore reads 0x484D0101 and release 1.2 reads 0x484D0102. Releases 2.0, 2.1 and
2.2 read 0x484D0200, 0x484D0201 and 0x484D0202. In release 1.0 the address of ``ID`` was
unmapped and read 0, so a block that reads 0 there is a release 1.0 block.

The register file answers a read of ``ID`` with 0 like an unmapped word, and the lite slave
puts the identification into the read data of an access whose held address is that of ``ID``.
The read therefore takes the same handshake and gets the same response as any other read. The
block code is constant logic there. The release number is the parameter ``NUMBER`` of the
module ``hma_release``, which drives each of its 16 bits from a tie cell of its own. Beside each tie the layout places a spare tie of the opposite value with its output
unconnected, so a later release can change the number by a change of metal alone, without
adding or moving a cell (*Gaillardia-HMA integration notes*, section Identification register).

Release 1.2 is such a change. It is release 1.1's layout with the release number changed from
0x0101 to 0x0102 in metal alone. The load nets of bits 0 and 1 moved to their spare ties, so
bit 0 now comes from a low tie and bit 1 from a high one, and no cell was added, removed or
moved.

Releases 2.0, 2.1 and 2.2 are new layouts, so each sets its number through ``NUMBER`` (0x0200,
0x0201 and 0x0202).


Clock gating and power
======================

Four clock gates at the core clock root, in the middle of the spine, feed the four
partitions. Each gate has a registered enable that resets to 1. Gate c is open:

* during the core reset and the clear sweep;
* during a configuration write or a coefficient read-back to partition c, for at least the
  three cycles that the partition needs to capture and answer it;
* while channel c is enabled and a sample is anywhere in the top's pipeline;
* while ``st_busy`` of partition c is 1 (sweep, a sample in its pipeline, a refit, or a
  readout in flight);
* while a readout of map c + 1 is in flight.

It is closed otherwise. The enable is set no later than E1 of the first sample, so the
partition's clock has its E2 edge. The coverage gate feeds the coverage banks' logic and is
open during reset, the sweep, while samples are in flight and during the readout of map 0.
The front-end gate feeds the CORDIC and scatter pipeline and is open while it holds samples.
Below these gates, a register with an enable takes it as logic ahead of its input, and no
further clock gates are inferred. The scatter registers of a disabled channel hold still.

Full load is four channels at one sample per cycle with ring refits running and the
pass-through bus toggling at half rate. With clocks running and no samples, the power is
mostly the clock root up to the gates, the always-on control and leakage. The limits below
count cell and SRAM power from final-netlist activity and leave out the pass-through stages.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Limit, share of full load
     - Activity from
   * - idle, clocks running, no samples
     - 15%
     - testbench run ``idle``
   * - two-channel recipe
     - 65%
     - testbench run ``two_channel``
   * - full load
     - 100%
     - testbench run ``workload``

The SRAMs were expected to take about two thirds of full load, so two channels come to about
60% and the top's share must stay near one partition's. Release 2.0 measured about half, and
release 2.1, which skips most writes, about a quarter. Measured figures will be recorded in
runs/.


Test
====

Every flop becomes a scan flop (``sg13g2_sdfrbpq_1``) in the layout flow, after the
floorplan. Chains are stitched by placement after the first global placement. No chain
crosses a clock domain or ends on the first stage of a synchronizer. A partition has four
chains (``scan_in[3:0]``, ``scan_out[3:0]``), which the top takes straight to its own ports.
The top adds four core chains, one lite chain and one pass-through chain, with at most about
1,200 flops in a chain. The RTL carries the scan ports with ``scan_out`` tied to 0. The port
map is in *Gaillardia-HMA integration notes*, section Scan chains.


Memory test
===========

Scan reaches none of the 20 SRAMs, so release 2.2 adds a memory built-in self-test. It writes
and reads every word of every SRAM through the macro's test pins (``A_BIST_*``, ``B_BIST_*``),
which replace the functional address, data, enables and clock inside the macro while
``*_BIST_EN`` is 1. No logic is added on the functional paths to the SRAM pins. Software starts
a test by writing a key to ``MBIST_CMD`` and reads the results in ``MBIST_STATUS``,
``MBIST_FAIL`` and ``MBIST_FIRST`` (*Gaillardia-HMA interface*, section Memory test
registers). Apart from these, release 2.2 behaves as release 2.1.

One controller ``hma_mbist`` sits in each partition for its four banks and one in the top for
the four coverage banks. All five run the same sequence at the same time, so the 20 SRAMs are
tested together, those of disabled channels included. Each SRAM has its own comparator on the
registered read data. Port A's read data is captured by the bank's existing read data register,
and port B's by a capture register of its own at the macro pins, so nothing is added between
``*_DOUT`` and its capture register. The test pins of each SRAM are driven from registers placed
at that SRAM. ``*_BIST_CLK`` takes the same gated clock as the port's functional clock pin, and
``*_BIST_BM`` is held at all ones.

Sequence
--------

The test runs March C- over all 1024 words of every SRAM, one operation per cycle.

.. list-table:: March C- elements
   :header-rows: 1
   :widths: 16 20 64

   * - Element
     - Addresses
     - Operations on each word
   * - 0
     - up
     - write "0"
   * - 1
     - up
     - read "0", write "1"
   * - 2
     - up
     - read "1", write "0"
   * - 3
     - down
     - read "0", write "1"
   * - 4
     - down
     - read "1", write "0"
   * - 5
     - up
     - read "0"

The elements run four times, once in each pass below.

.. list-table:: Passes
   :header-rows: 1
   :widths: 12 28 30 30

   * - Pass
     - Background
     - Written through
     - Read through
   * - 0
     - checkerboard
     - port B
     - port A
   * - 1
     - checkerboard
     - port A
     - port B
   * - 2
     - solid
     - port B
     - port A
   * - 3
     - solid
     - port A
     - port B

The checkerboard "0" is 0x55555555 at an even word address and 0xAAAAAAAA at an odd one, so
the bits alternate within a word and between neighbouring addresses. Its "1" is the
complement. The solid "0" is 0x00000000 and its "1" is 0xFFFFFFFF. Each background runs once in
each direction between the two ports, so both ports' write and read paths are tested. For
example, in pass 1 element 1 writes 0xAAAAAAAA to word 6 through port A, and element 2 reads it
back through port B.

A read-then-write element takes two cycles on each word, so a pass takes
1024 + 4 x 2048 + 1024 = 10,240 operation cycles and the four passes 40,960. The controllers
add a few tens of cycles, for the idle cycles around each change of ``*_BIST_EN`` and for
collecting the results. From the edge that takes the start to the edge that sets done, a test
takes about 41,000 core cycles, which is 0.36 ms at release 2.0's core period of 8.6956 ns.
It must stay under 100,000 core cycles.

A pass leaves every word at its background's "0", and the solid passes come last, so a test
ends with every word of all 20 SRAMs at zero. No clear sweep is needed afterwards, and a wafer
can open as soon as the test is done.

Results
-------

A comparator sets a sticky fail bit for its SRAM on every read that differs from the expected
word. Each controller also keeps the first failure it sees, with its SRAM, the port that read
it, the background, the march element and the word address. The pass is 2 x background +
port, with the background 0 for checkerboard and 1 for solid and the port 0 for A and 1 for B.
The top merges the five first failures into the earliest in test order, that is by pass, then
element, then address in the element's direction, and takes the lowest SRAM number on a tie.
SRAMs are numbered as the bits of ``MBIST_FAIL``, with coverage banks 0 to 3 as SRAMs 0 to 3
and bank b of channel c as SRAM 4 + 4c + b.

The test detects these faults:

* stuck-at and transition faults of the cells;
* address decoder faults;
* idempotent, inversion and state coupling faults between words, which with the two above make
  the March C- set;
* state coupling between neighbouring bits of one word, through the checkerboard, which puts
  both values on each pair of neighbouring bits (the bits are neighbours in the word, and the
  macro's column multiplexing may place them apart in the array);
* stuck read data bits of either port and faults in either port's write path, because each
  port writes in one pass of each background and reads in the other.

It does not detect these:

* faults that show only at particular timing, because no pass puts the ports in contention at
  speed or reads a word through one port in the cycle that the other port writes it;
* data retention faults;
* neighbourhood pattern sensitive faults in general, and idempotent or inversion coupling
  between bits of one word, since every write changes all 32 bits together;
* faults in the functional address, data, enable, bit mask and clock pins of both ports and in
  the macro's input stage behind them, which the test does not use. Scan observes the logic in
  front of those pins only where it also feeds a flop, so a stuck functional address bit at a
  macro pin escapes both. A functional pattern would catch it, a wafer whose samples reach
  every word of every bank, read out and compared with the model. No such pattern is defined
  for production test, and this is a known weakness;
* faults that act only through the ``*_DLY`` pins or the bit masks, which the test holds at all
  ones.

Control, clocks and resets
--------------------------

A test starts only with no wafer open, no readout, no clear sweep and no test running. While it
runs the block takes no samples, readout commands or configuration writes. The register rules,
and what happens where a start meets another request, are given in *Gaillardia-HMA interface*,
sections Memory test registers and Requests that meet.

While a test runs, every root clock gate (the four partition gates, the coverage gate and the
front-end gate) is open whatever the channel enables in ``CTRL``. Outside a test the
controllers' logic sits behind a clock gate with a registered enable, so the controllers add
little to full load. That gate is also open during a core reset, because ``*_BIST_EN`` takes a
synchronous reset and needs the clock edges.

The macro switches its internal clock with ``*_BIST_EN``, and the macro's Liberty view has no
timing arc on that pin. The controller therefore changes ``*_BIST_EN`` of a port only when the
port's functional and test memory enables (``*_MEN``, ``*_BIST_MEN``) have been low for a full
cycle and stay low for a full cycle after the change. In edges of the port's clock: if
``*_BIST_EN`` changes between edges k and k + 1, both enables are low at edges k, k + 1 and
k + 2. ``*_BIST_EN`` of both ports rises at the
start of a test and falls at its end, each time with several idle cycles on either side. Static
timing cannot check this rule. A testbench assertion on every macro checks it in every run.

A core reset stops a test at once. It clears ``*_BIST_MEN`` asynchronously, while ``*_BIST_EN``
is cleared by a synchronous reset two or three core edges later, because the enable request is
cleared asynchronously and then passes two plain flops on its way to the pin. The rule above
thus holds when the reset arrives right after a read or write, and ``*_BIST_EN`` is low long
before the clear sweep's first access, which comes after the reset is released. The clear sweep
follows as after any core reset, so every word of every SRAM is zero again, and the result
registers read 0. A lite reset alone does not affect a test.

``test_mode`` changes only while all three resets are held low. It rises only after
``core_rst_n`` has been low for its minimum length (8 core cycles), so that a test stopped by
the reset has dropped ``*_BIST_EN`` first, and ``core_rst_n`` stays low for at least that long
after ``test_mode`` falls. The lite and pass-through resets are held low across the change as
well, so that no state shifted into those domains reaches the core. The enable flops may
hold ones from scan, so ``*_BIST_EN`` can pulse for two or three cycles after ``test_mode``
falls, while every memory enable is held low by the reset. In ``shift``, ``test_mode``
holds every ``*_BIST_EN`` and ``*_BIST_MEN`` low, as it does the functional enables, and the
controllers' flops are on the scan chains with the others.

Release 2.2 starts the clear sweep one cycle later than release 2.1. In release 2.1 the bank's
sweep state reset to active, so port B stayed enabled on word 0 throughout a core reset, and a
reset in mid-test would have changed ``*_BIST_EN`` next to a live access. The bank now waits in
reset with port B off, and its first write is at the second edge after the release.
``smp_ready`` still rises within 1040 core cycles of ``core_rst_n`` rising.

Partition
---------

The partition keeps release 2.1's ports. Its test starts with a write on the configuration bus
to word 6 with the key 0x4D425354 as data. Word 6 with any other data does nothing, and so does
the key during the partition's clear sweep or while its test runs. The top sends word 6 only
while ``st_busy`` is low, and no sample, scatter or readout request reaches the partition
while its test runs (an assertion in the partition checks the latter). A write to word 7 with
``cfg_wdata[0]`` at 1 switches ``st_coef`` to the partition's result word, and a write with
``cfg_wdata[0]`` at 0 switches it back to the active coefficient that ``cfg_coef_sel`` selects.
The selection resets to the coefficient. ``st_coef`` changes at the second edge after the
edge that captures the write, one edge later than after a change of ``cfg_coef_sel``. ``st_busy`` is high from the edge after
the one that captures the start until the controller has finished, which keeps the partition's
root gate open and shows in ``STATUS``. The partition's test takes about 40,990 core cycles.

.. list-table:: Partition result word
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Content
   * - ``[3:0]``
     - sticky fail bits of banks 0 to 3
   * - ``[5:4]``
     - bank of the first failure
   * - ``[6]``
     - port that read the first failure, 0 for A and 1 for B
   * - ``[7]``
     - background of the first failure, 0 for checkerboard and 1 for solid
   * - ``[10:8]``
     - march element of the first failure, 0 to 5
   * - ``[20:11]``
     - word address of the first failure
   * - ``[21]``
     - finished, a test has run to its end since the partition's reset
   * - ``[31:22]``
     - 0

The word reads 0 until a test has been started since the partition's reset. A start clears the
controller's fail bits and first failure, and the word is live while the test runs, with bit 21
low. The first failure is valid only if a fail bit is set. When two banks fail on the same
operation, the lower bank is kept.

The top starts its own controller and writes word 6 to all four partitions, whatever the
channel enables. Eight cycles later it starts to watch ``st_busy``. When its controller has
finished and ``st_busy`` of all four partitions is low, it writes word 7 with 1, captures the
four result words six cycles later, writes word 7 with 0, waits six cycles more, merges the
first failures and only then shows the test as done. A partition whose word lacks the finished
bit counts as failed in all four of its SRAMs, without a first failure of its own, so a
controller that never ran cannot pass. A test leaves ``OVERFLOW``,
``RING_COUNT``, ``SAMPLE_COUNT`` and the configuration as they were.


Ports and budgets
=================

The top's ports are listed signal by signal in *Gaillardia-HMA interface*. Their budgets
count from the mean clock arrival at the port registers. Every input is driven by
``sg13g2_buf_4`` and every output loads 10 fF (readout 20 fF). Minimum delays are 0 ns.

.. list-table:: Top port budgets
   :header-rows: 1
   :widths: 24 16 14 16 30

   * - Interface
     - Clock
     - Edge
     - Input and output delay
     - Share of the period
   * - samples
     - core
     - north
     - 3.9 ns
     - 40%
   * - readout
     - core
     - south
     - 5.3 ns
     - 55%
   * - AXI4-Lite
     - lite
     - west
     - 9.7 ns
     - 50% of the lite period
   * - pass-through
     - pass-through
     - north, south
     - 3.6 ns
     - 45%
   * - scan
     - shift
     - north in, south out
     - 10 ns
     - 20%

Partition port budgets
----------------------

Every signal between the top and a partition is registered on both sides, so a crossing is
one register-to-register path of the core clock, from a top register through the top's wires
to a partition register, or back. At the slow corner the period of 9.7087 ns loses the setup
uncertainty of 3% (0.2913 ns), which leaves 9.4174 ns for the launching side, the wire, the
capturing side and the skew between the two registers.

Each side gets 4.5 ns. The partition's inputs get an input delay of 4.5 ns, which is the
top's launch and wire up to the partition pin. Its outputs get an output delay of 4.5 ns,
which is the top's wire and capture setup. The partition keeps 9.7087 - 4.5 - 0.2913 =
4.917 ns for its own side, its clock-to-output or its pin-to-register path. With both sides
held to 4.5 ns, 0.417 ns of the period is left for the skew between the top's register and the
partition's register, which the top's clock tree balances against the partition's clock
insertion delay. Each side needs much less than its share as long as its port registers sit
next to the pins, because the long north-south runs of the spine are register-to-register
paths inside the top. Minimum input and output delays are 0 ns.

In the shift mode the chains run straight between the partition and the top's scan ports,
whose budget is 10 ns. Another 10 ns is allowed for the wires and repeaters across the top, so
the partition's scan ports have 20 ns of the 50 ns period on each side. ``rst_n`` is the
synchronized core reset. The top's synchronizer releases it on a core clock edge, so its
release takes the same 4.5 ns share as the other inputs and is timed both ways, recovery and
removal. Its assertion is asynchronous. ``scan_en`` and ``test_mode`` are constant in each mode.


Floorplan
=========

Partition
---------

A partition holds four banks and about 0.37 mm2 of cells by the plan's estimate. The macro
``RM_IHPSG13_2P_1024x32_c2_bm_bist`` measures 685.49 x 385.37 um in its LEF view, so four
take 1.057 mm2. At 53% utilization (standard cells and macros over the core area, measured on
the routed block) the core needs (1.057 + 0.37) / 0.53 = 2.69 mm2.

The banks form two strips of two macros side by side, along the north and south edges, with
their pins (Metal2, on one long edge of the macro) facing a central logic band. A strip is
2 x 685.49 = 1370.98 um long. A width of 1.46 mm leaves 89 um for the macro keep-outs and the
edge rows, and 2.69 mm2 / 1.46 mm gives a height of 1.85 mm. The logic band between the strips
is then 1.85 - 2 x 0.38537 = 1.079 mm high before keep-outs. Each bank's accumulate logic sits
at its macro's pin edge, and the background, refit and weighting logic in the middle of the
band next to the ports. The north strip is placed ``N`` and the south strip ``FS``, so both
strips have their pins towards the band.

The outline of 1.46 x 1.85 mm is a first estimate. It is corrected at the first synthesis and
frozen at RTL freeze. The 272 partition pins all sit on the spine-facing edge within the logic
band, alternating between Metal3 and Metal5. At the top a pair of coverage banks stands beside
the 990.74 um of each west partition's edge furthest from the channel (a 60 um edge band, two
banks of 385.37 um and their 160 um pin band), so the pins keep below 855 um of the edge, where
they face the spine's logic in all four placements. From the band's lower edge at 419.15 um to
855 um, 272 pins and five group gaps of four pitches take a pitch of 1.26 um (three Metal3
tracks), and the pins span 453.60 to 820.26 um.

The routed partition measures 1460.16 x 1855.98 um, with a core of 1450.56 x 1848.42 um, and
its cells and banks fill 53.3% of the core (run signoff-chan-6 in runs/). On that partition
the top's die measures 3940.80 x 3764.88 um (run route-top-5).

Top
---

The same partition is placed ``N`` as ``u_chan0`` (NW), ``MY`` as ``u_chan1`` (NE), ``MX`` as
``u_chan2`` (SW) and ``R180`` as ``u_chan3`` (SE), so its pins always face the spine. The spine
between the west and east pairs is 1.0 mm wide. It has a 0.7 mm column for the top's logic and
the coverage banks on its west side, and a 0.3 mm lane on its east side. The column holds each
685.49 um coverage macro 2 um from the west partitions' edge, with the spare 12.5 um towards
the lane, in two facing pairs (``N`` over ``FS``), row parity 0 north and row parity 1 south.
No partition pin faces a bank (see Partition above). A plain 30 um channel (29.82 um, whole
Metal3 tracks) separates the north and south partitions on each side.

The core is 2 x 1.46016 + 1.0 = 3.92032 mm across and 2 x 1.85598 + 0.02982 = 3.74178 mm
high, rounded up to whole sites (3.92064 mm) and rows (3.7422 mm). A margin of 21 sites
(10.08 um) on either side and three rows (11.34 um) at each end give a die of
3.9408 x 3.76488 mm, 14.84 mm2. The top's roughly 13,000 cells at the partitions' 21.8 um2 per cell take
about 0.28 mm2, so the column of 0.7 x 3.73 = 2.61 mm2 holds the four coverage macros and the
top's cells at about 51%. The top outline follows the partition outline and is corrected with
it.

::

                 north: smp_*, pt_in (in the lane), clocks, resets, scan_en, test_mode, scan_in
    +------------------+    +-------------------------+--------+    +------------------+
    | SRAM 0    SRAM 1 |    | input register, CORDIC  | pt     |    | SRAM 1    SRAM 0 |
    |                  |    | weights, scatter        | stage 1|    |                  |
    |                  |    | coverage bank 0 (N)     |        |    |                  |
    |  chan0 (N)  pins |    |   pair logic            | pass-  |    | pins  chan1 (MY) |
    |                  |    | coverage bank 1 (FS)    | through|    |                  |
    |                  |    | root gates, registers   | bus,   |    |                  |
    | SRAM 2    SRAM 3 |    | AXI4-Lite slave         | south  |    | SRAM 3    SRAM 2 |
    +------------------+    |                         | scatter|    +------------------+
 -> 30 um channel, AXI4-Lite|                         | bus,   |       30 um channel
    +------------------+    | coverage bank 2 (N)     | readout|    +------------------+
    | SRAM 2    SRAM 3 |    |   pair logic            | bus    |    | SRAM 3    SRAM 2 |
    |                  |    | coverage bank 3 (FS)    |        |    |                  |
    |  chan2 (MX) pins |    | south scatter registers |        |    | pins chan3 (R180)|
    |                  |    | readout, skid buffer    | pt     |    |                  |
    | SRAM 0    SRAM 1 |    | AXI4-Stream output      | stage 2|    | SRAM 1    SRAM 0 |
    +------------------+    +-------------------------+--------+    +------------------+
                 south: pt_out (in the lane), m_axis_*, scan_out

    |<--- 1.46 mm ---->|15um|<------ 0.7 mm -------->|<0.3 mm>|15um|<--- 1.46 mm ---->|
                            |        column           |  lane  |

Spine lane
----------

The lane carries the wires that run the length of the spine on Metal2 and Metal4 (both
vertical, pitch 0.48 um). A 0.3 mm lane has 300 / 0.48 = 625 tracks on each layer, 1,250 in
all.

.. list-table:: Lane wires
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Wires
   * - pass-through bus
     - 192
   * - shared scatter and background bus to the south pair, with each south channel's own
       registers at the south end
     - about 130
   * - readout data, north sources muxed in
     - 64
   * - readout requests
     - about 14
   * - north partitions' scan chains
     - 8
   * - core clock trunk and spares
     - about 12
   * - total
     - about 420

The wires take 34% of the lane's tracks, which leaves room for repeaters, the pass-through
flops at the north and south ends and the vias of the crossing buses. The configuration bus
and the south partitions' ``st_coef`` route in the column, but even if they joined the lane
(another 102 wires) it would stay below 42%. The east partitions' buses cross the lane in rows
kept free of pass-through cells, on Metal3 and Metal5. The floorplan script counts the lane's
tracks against its wires.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 36

   * - Edge
     - Pins
     - Where and on which layers
     - Use of tracks
   * - north
     - 320
     - samples, clocks, resets, test in the column; ``pt_in`` in the lane; Metal2 and Metal4
     - 2,083 tracks a layer over the spine
   * - south
     - 284
     - ``m_axis_*`` and ``scan_out`` in the column; ``pt_out`` in the lane; Metal2 and Metal4
     - as north
   * - west
     - 98
     - AXI4-Lite at the mouth of the west channel; Metal3 and Metal5
     - 98 of 2 x 71 tracks in 30 um, 69%

The AXI4-Lite wires run along the west channel on Metal3 and Metal5 with repeaters.


Power grid and IR drop
======================

A partition routes up to TopMetal1. Its grid has Metal1 rails, Metal5 straps (also over the
SRAM strips, where they meet the macros' Metal4 supply pins) and TopMetal1 straps, which are
its supply pins. The top routes up to TopMetal2. Horizontal TopMetal2 straps carry power over
the whole die and join the partitions' TopMetal1 pins. TopMetal2 straps along the north and
south edges take five taps per rail each.

TopMetal1 over a partition belongs to the partition, so all vertical current in the top runs
on TopMetal1 in the spine, which must give at least 35% of its width to each rail. The limit
is a static drop of 2% per rail at 1.25 times full-load power. Drop scales with current, so
this is 1.6% at the full-load power that sign-off simulates. The drops of the two levels add,
and the 1.6% is shared as 1.2% for the top and 0.4% for a partition.

As a hand estimate, 350 um of TopMetal1 (0.021 ohm per square) over the 3.73 mm height is
10.7 squares, 0.224 ohm per rail. With the load spread along the spine and fed from both ends,
the drop at the middle is I R / 8. At the top of the expected full-load range of 0.25 to
0.3 A, that is 8.4 mV, 0.70% of the 1.2 V typical supply, which leaves 0.5% for the TopMetal2
straps, the vias and the taps. Inside a partition the drop from the TopMetal1 pins down is
small. The static IR runs at each level decide, and their figures will be recorded in runs/.


Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Budget
   * - cells
     - partition about 17,000, top about 13,000, 81,000 placed in all, with a ceiling of twice
       each
   * - SRAMs
     - 16 in the partitions, 4 in the top
   * - utilization
     - 53% in each partition
   * - setup
     - slow corner (1.08 V, 125 C) with 5% OCV and 3% setup uncertainty, and placed WNS within 5%
       of the period before layout work
   * - SRAM read
     - about 7.5 ns clock to data at the slow corner in the macro's Liberty view. With 5%
       derate and the uncertainty this leaves 9.7087 - 0.2913 - 7.875 = 1.54 ns for wire,
       skew and the capture register, which sits at the macro pins
   * - hold
     - fast corner, 50 ps uncertainty. The SRAM inputs need about 1 ns of hold at the slow
       corner
   * - throughput
     - one sample per cycle, measured by the ``workload`` run
   * - latency
     - 20 cycles at most from sample input to SRAM write (15 by design)
   * - power
     - idle 15% and two-channel 65% of full load
   * - IR drop
     - top 1.2%, partition 0.4% at full-load power
