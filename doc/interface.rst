==========================
Gaillardia-HMA interface
==========================

Gaillardia-HMA has five neighbours. The front-end sends haze samples on a valid/ready stream,
the host DMA takes finished maps on AXI4-Stream, and the host configures the block over
AXI4-Lite. The acquisition block to the north and the classifier to the south are joined by
the pass-through bus, which the block only delays. Inside, the top drives four identical
partitions over registered buses. Formats and arithmetic are defined in *Gaillardia-HMA
specification*.

A domain is in reset while its synchronized reset is asserted. Transfers take place at
rising clock edges of the port's own clock.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``lite_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, core divided by two, rising edges aligned
   * - ``pt_clk``
     - in
     - 1
     -
     - pass-through clock, asynchronous
   * - ``core_rst_n``, ``lite_rst_n``, ``pt_rst_n``
     - in
     - 1 each
     - async
     - active-low resets of the three domains
   * - ``smp_valid``
     - in
     - 1
     - core
     - a sample is offered
   * - ``smp_ready``
     - out
     - 1
     - core
     - the block takes a sample
   * - ``smp_data``
     - in
     - 96
     - core
     - ``[15:0]`` radius, ``[31:16]`` angle, ``[47:32]`` to ``[95:80]`` haze of channels 0
       to 3
   * - ``m_axis_tdata``
     - out
     - 64
     - core
     - two pixels of one map row
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     - beat offered
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - beat taken
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - last beat of a map
   * - ``m_axis_tuser``
     - out
     - 3
     - core
     - map number
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1 each
     - lite
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 8
     - lite
     - byte address
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1 each
     - lite
     - write data handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - lite
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - lite
     - byte strobes
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1 each
     - lite
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - lite
     - write response
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1 each
     - lite
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 8
     - lite
     - byte address
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1 each
     - lite
     - read data handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - lite
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - lite
     - read response
   * - ``pt_in``
     - in
     - 192
     - pt
     - pass-through bus from the acquisition block
   * - ``pt_out``
     - out
     - 192
     - pt
     - pass-through bus to the classifier
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - mode select
   * - ``scan_in``
     - in
     - 22
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 22
     - shift
     - scan chain outputs

The AXI4-Lite port has no protection signals. The 98 ``s_axil_*`` signals are its whole
interface.


Sample stream
=============

A sample is transferred at a rising edge of ``core_clk`` at which ``smp_valid`` and
``smp_ready`` are both high. The block reads ``smp_data`` only then, and it does not require
``smp_valid`` to stay high until the transfer. ``smp_ready`` is low while the core domain is
in reset, during the clear sweep, from the cycle after a readout command is taken until the
edge after the one that transfers the readout's last beat, and in release 2.2 while a memory
test runs. It is also low in the cycle
before the edge at which the core takes a configuration write or a memory test start, so no
sample is accepted at that edge. The core decides this a cycle ahead, for every configuration
write or start that would be accepted at that time, so the cycle is also lost when a wafer's
first sample is accepted in between and the write or start is refused. It is high at every
other time, because the block never stalls internally, so the stream runs at one sample per
cycle.


Readout stream
==============

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Signal
     - Content
   * - ``m_axis_tdata[31:0]``
     - sum of pixel (2c, y), beat index ``i = 32*y + c``
   * - ``m_axis_tdata[63:32]``
     - sum of pixel (2c + 1, y)
   * - ``m_axis_tuser[2:0]``
     - map number, 0 for coverage and c + 1 for channel c
   * - ``m_axis_tlast``
     - high on beat 2047 of every map

Coverage words are unsigned sums and channel words are signed two's complement sums. A
readout sends map 0 and then the map of each enabled channel in increasing channel order,
2048 beats each, in raster order (y from 0 to 63, and within a row c from 0 to 31). Every
pixel that is sent is cleared to zero.

The stream follows the AXI4-Stream rules. Once ``m_axis_tvalid`` is high, it stays high with a
stable payload until the beat is taken. ``m_axis_tready`` may be low for any number of cycles,
and no beat is lost or sent twice. ``m_axis_tvalid`` is low while the core domain is in
reset.


Registers
=========

Registers sit in the core domain and are reached through the AXI4-Lite slave in the lite
domain. Addresses are byte addresses of 32-bit words, and ``s_axil_awaddr[1:0]`` and
``s_axil_araddr[1:0]`` are ignored. Writes to writable registers honour ``s_axil_wstrb`` byte
by byte. Reset values are those after a core reset.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 16 12 18 40

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x00
     - ``CTRL``
     - read, write (configuration)
     - 0x00000000
     - ``[3:0]`` channel enables; other bits read 0
   * - 0x04
     - ``CMD``
     - write
     - reads 0
     - ``[0]`` start a readout
   * - 0x08
     - ``STATUS``
     - read
     - live
     - ``[0]`` clear sweep running, ``[1]`` wafer open, ``[2]`` readout running, ``[3]``
       busy; other bits 0
   * - 0x0C
     - ``OVERFLOW``
     - read
     - 0x00000000
     - ``[0]`` coverage, ``[4:1]`` channels 0 to 3; sticky
   * - 0x10
     - ``RING_COUNT``
     - read
     - 0x00000000
     - ring starts taken in the current or last wafer
   * - 0x14
     - ``SAMPLE_COUNT``
     - read
     - 0x00000000
     - samples accepted in the current or last wafer
   * - 0x18
     - ``ID``
     - read
     - constant
     - ``[31:16]`` block code, ``[15:8]`` major release number, ``[7:0]`` minor release
       number
   * - 0x1C
     - ``MBIST_CMD``
     - write (release 2.2)
     - reads 0
     - the key 0x4D425354 with all four strobes starts a memory test
   * - 0x20
     - ``MBIST_STATUS``
     - read (release 2.2)
     - 0x00000000
     - ``[0]`` test running, ``[1]`` done, ``[2]`` fail; other bits 0
   * - 0x24
     - ``MBIST_FAIL``
     - read (release 2.2)
     - 0x00000000
     - ``[19:0]`` fail bit of each SRAM; other bits 0
   * - 0x28
     - ``MBIST_FIRST``
     - read (release 2.2)
     - 0x00000000
     - first failure; see section Memory test registers
   * - base + 0x00 to + 0x0C
     - ``COEF_INIT0`` to ``COEF_INIT3``
     - read, write (configuration)
     - 0x00000000
     - initial coefficients, Q20.12
   * - base + 0x10
     - ``PSCALE``
     - read, write (configuration)
     - 0x447A0000 (1000.0)
     - initial covariance scale, binary32
   * - base + 0x14
     - ``LAMBDA``
     - read, write (configuration)
     - 0x3F800000 (1.0)
     - forgetting factor, binary32
   * - base + 0x18 to + 0x24
     - ``COEF_CUR0`` to ``COEF_CUR3``
     - read
     - 0x00000000
     - the partition's active coefficients, Q20.12

The channel words of channel c start at base = 0x40 + 0x30 * c, which is 0x40, 0x70, 0xA0
and 0xD0 for channels 0 to 3. All other addresses are unmapped. These are 0x2C to 0x3C in
release 2.2 and 0x1C to 0x3C in earlier releases, and base + 0x28 and base + 0x2C of each
channel.

``STATUS`` bit 3 is set while a sample is in the top's pipeline, any partition is busy
(sweep, a sample in its pipeline, a refit, or a readout in flight) or a memory test runs. Bit 1
is set from the edge that accepts the first sample of a wafer until its readout ends. Bit 2 is
set from the edge that takes a readout command until the last beat has been transferred.
``STATUS`` shows a command, a configuration write or a memory test start from the edge after
the one that takes it.

``OVERFLOW``, ``RING_COUNT`` and ``SAMPLE_COUNT`` are cleared when a wafer opens and keep their
values after its readout until the next wafer opens. The first sample of a wafer counts, so
``SAMPLE_COUNT`` reads 1 after it. Both counters are 32 bits and wrap.

``ID`` came with release 1.1. It holds the block code and the release number, whose values
are given in *Gaillardia-HMA specification*, section Identification. Release 1.1 reads
0x484D0101 there. Release 1.2 reads 0x484D0102 (release number 0x0102), which it got by a
metal-only change on release 1.1's layout. ``ID`` is read like every other register, and the
rules of section Responses apply to it unchanged, those during a core reset included. In
release 1.0 the address 0x18 was unmapped, so a read returned 0 and a write got SLVERR.
Software can therefore tell the releases apart, because a release 1.0 block reads 0 where a
later one reads its block code.

``COEF_INIT`` words above ``POLY_ORDER`` read back as written and are not used.
``COEF_CUR`` words above ``POLY_ORDER`` read 0. ``COEF_CUR`` of a partition reads its initial
coefficients from the first sample of a wafer, and a refit's result from the sample with index
512 of the ring that started it.

Memory test registers
---------------------

Release 2.2 uses the words 0x1C to 0x28 for the memory test of *Gaillardia-HMA specification*,
section Memory test. A write to ``MBIST_CMD`` starts a test only if its data is the key
0x4D425354 ("MBST") with all four strobes set, and only with no wafer open, no readout, no clear
sweep and no test running. Every other write to 0x1C to 0x3C gets SLVERR and changes nothing,
because a test overwrites every map. The key is not 0xFFFFFFFF, and the result registers read 0
until a test has been started since the last core reset, so software that does not use the test
sees these words as in release 2.1.

.. list-table:: ``MBIST_STATUS``
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Content
   * - ``[0]``
     - running, from the edge that takes the start until done is set
   * - ``[1]``
     - done, set when the results are complete
   * - ``[2]``
     - fail, 1 when done and any bit of ``MBIST_FAIL`` is set
   * - ``[31:3]``
     - 0

.. list-table:: ``MBIST_FAIL``
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Content
   * - ``[3:0]``
     - coverage banks 0 to 3
   * - ``[19:4]``
     - bit 4 + 4c + b for bank b of channel c
   * - ``[31:20]``
     - 0

Each bit of ``MBIST_FAIL`` is sticky and belongs to one SRAM, and the bit's index is the SRAM's
number. Bank 2 of channel 1, for example, is SRAM 10.

.. list-table:: ``MBIST_FIRST``
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Content
   * - ``[31]``
     - valid, a failure was seen
   * - ``[28:24]``
     - SRAM number
   * - ``[20]``
     - port that read the failing word, 0 for A and 1 for B
   * - ``[19]``
     - background, 0 for checkerboard and 1 for solid
   * - ``[18:16]``
     - march element, 0 to 5
   * - ``[9:0]``
     - word address
   * - others
     - 0

``MBIST_FIRST`` holds the earliest failure in test order, and the pass is 2 x ``[19]`` +
``[20]``. For example, if bit 0 of word 5 in bank 2 of channel 1 is stuck at 1, the first read
that fails is element 1 of pass 0, which expects 0xAAAAAAAA there. After the test
``MBIST_STATUS`` reads 0x00000006, ``MBIST_FAIL`` 0x00000400 and ``MBIST_FIRST`` 0x8A010005.
A test without a fault ends with 0x00000002, 0 and 0.

``MBIST_FAIL`` and ``MBIST_FIRST`` read 0 until done is 1, and are final then. A partition
whose controller did not run to its end shows all four of its bits set in ``MBIST_FAIL``, and
``MBIST_FIRST`` does not name it. While a test
runs, ``COEF_CUR`` reads 0, because the top borrows ``st_coef`` to collect the results. Done and the results stay until the
next start or core reset. A start clears done, fail, ``MBIST_FAIL`` and ``MBIST_FIRST``, and a
core reset clears all three registers. A lite reset alone changes none of them.

A start is decided a cycle ahead, as a configuration write is, so ``smp_ready`` is low at the
edge that takes it (section Sample stream). While a test runs, samples are refused, ``CMD``
writes and configuration writes get SLVERR, and ``STATUS`` shows busy. Reads are answered as
usual, except that ``COEF_CUR`` reads 0.

AXI4-Lite handshake
-------------------

The slave holds at most one write and one read. It takes the write address and the write
data independently, and a write is waiting once it holds both. A read is waiting once it holds
the address. ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low while the
slave holds the item or its response has not yet been taken, while the lite domain is in
reset, and at every ``lite_clk`` edge from the third after ``core_rst_n`` falls until the core
domain is out of reset. The slave may still complete a handshake at the first two ``lite_clk``
edges after ``core_rst_n`` falls, and answers it with SLVERR and read data 0. Every output of
the slave changes only at ``lite_clk`` rising edges. ``s_axil_bvalid`` and ``s_axil_rvalid``
stay high until taken. The core serves one access at a time, and when a write and a read are
both waiting, the write is served first. Response latency is given in *Gaillardia-HMA
specification*, section Pipeline and latency.

Responses
---------

The configuration registers are ``CTRL``, ``COEF_INIT0`` to ``COEF_INIT3``, ``PSCALE`` and
``LAMBDA``. ``CMD`` and ``MBIST_CMD`` are not configuration. The read-only registers are
``STATUS``, ``OVERFLOW``, ``RING_COUNT``, ``SAMPLE_COUNT``, ``ID``, ``COEF_CUR0`` to
``COEF_CUR3``, and in release 2.2 ``MBIST_STATUS``, ``MBIST_FAIL`` and ``MBIST_FIRST``. The
core decides an access from the state before the edge that takes it. Rows that name the
memory test apply to release 2.2 only.

.. list-table:: AXI4-Lite responses
   :header-rows: 1
   :widths: 26 34 12 28

   * - Access
     - Condition
     - Response
     - Effect
   * - read of a mapped register
     - core domain out of reset
     - OKAY
     - register value; ``CMD`` and ``MBIST_CMD`` read 0
   * - read of an unmapped address
     - core domain out of reset
     - OKAY
     - reads 0
   * - write of a configuration register
     - no wafer open, no readout, no clear sweep, no memory test
     - OKAY
     - bytes with their strobe set are written
   * - write of a configuration register
     - a wafer open, or a readout, the clear sweep or a memory test running
     - SLVERR
     - none
   * - write of ``CMD``
     - no readout, no clear sweep and no memory test running
     - OKAY
     - a readout starts if ``wstrb[0]`` and ``wdata[0]`` are both 1, otherwise none
   * - write of ``CMD``
     - a readout, the clear sweep or a memory test running
     - SLVERR
     - none, whatever the data
   * - write of ``MBIST_CMD`` with 0x4D425354 and ``wstrb`` 0xF
     - no wafer open, no readout, no clear sweep, no memory test
     - OKAY
     - a memory test starts
   * - write of ``MBIST_CMD`` with 0x4D425354 and ``wstrb`` 0xF
     - a wafer open, or a readout, the clear sweep or a memory test running
     - SLVERR
     - none
   * - write of ``MBIST_CMD`` with other data or strobes
     - any
     - SLVERR
     - none
   * - write of a read-only register or an unmapped address
     - any
     - SLVERR
     - none
   * - read or write waiting when the core domain enters reset, not yet acknowledged, or
       taken at the first two ``lite_clk`` edges after ``core_rst_n`` falls
     - see section Resets at the ports
     - SLVERR, read data 0
     - none
   * - any
     - from the third ``lite_clk`` edge after ``core_rst_n`` falls until the core domain is
       out of reset
     - not accepted
     -


Partition ports
===============

All partition ports sit on its spine-facing edge, and every input and output is registered
inside the partition. Edges below are edges of the partition's clock.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - gated core clock from the top's root gate
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, asynchronous assertion
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - mode select
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains
   * - ``bg_valid``
     - in
     - 1
     - a sample for this channel, 0 while the channel is disabled
   * - ``bg_first``
     - in
     - 1
     - with ``bg_valid``, first sample of a wafer
   * - ``bg_ring_start``
     - in
     - 1
     - with ``bg_valid``, a ring start taken by the top; never with ``bg_first``
   * - ``bg_radius``
     - in
     - 16
     - radius, unsigned
   * - ``bg_haze``
     - in
     - 16
     - this channel's haze, unsigned
   * - ``sc_valid``
     - in
     - 1
     - scatter for the sample whose ``bg_*`` came 10 cycles earlier
   * - ``sc_addr``
     - in
     - 40
     - address of bank b in ``[10b+9:10b]``
   * - ``sc_weight``
     - in
     - 36
     - weight of bank b (Q1.8, 0 to 256) in ``[9b+8:9b]``
   * - ``cfg_write``
     - in
     - 1
     - write ``cfg_wdata`` into configuration word ``cfg_addr``
   * - ``cfg_addr``
     - in
     - 3
     - 0 to 3 initial coefficients, 4 ``PSCALE``, 5 ``LAMBDA``; in release 2.2 also 6, which
       starts a memory test if ``cfg_wdata`` is the key 0x4D425354, and 7, whose
       ``cfg_wdata[0]`` selects the result word for ``st_coef``
   * - ``cfg_wdata``
     - in
     - 32
     - configuration data
   * - ``cfg_coef_sel``
     - in
     - 2
     - which active coefficient appears on ``st_coef``
   * - ``st_coef``
     - out
     - 32
     - active coefficient ``cfg_coef_sel``, Q20.12, 0 above the order; in release 2.2 the
       memory test result word instead, while the last write to word 7 had ``cfg_wdata[0]``
       at 1
   * - ``ro_req``
     - in
     - 1
     - read and clear one beat of this partition's map
   * - ``ro_row_parity``
     - in
     - 1
     - ``y[0]`` of the beat's row
   * - ``ro_addr``
     - in
     - 10
     - ``{y[5:1], c[4:0]}`` for the beat covering columns 2c and 2c + 1
   * - ``ro_data``
     - out
     - 64
     - ``[31:0]`` word of bank ``{p, 0}``, ``[63:32]`` word of bank ``{p, 1}``
   * - ``st_busy``
     - out
     - 1
     - sweep running, a sample in the pipeline, a refit running, a readout in flight, or in
       release 2.2 a memory test running
   * - ``st_overflow``
     - out
     - 1
     - sticky signed overflow of this map, cleared by ``bg_first``

.. list-table:: Partition port timing
   :header-rows: 1
   :widths: 24 76

   * - Group
     - Timing
   * - ``bg_*``
     - driven by the top's register at E1 and captured by the partition at E2
   * - ``sc_*``
     - driven by the top's last scatter register at E11 and captured at E12
   * - ``ro_*``
     - if ``ro_req`` is captured at edge R, ``ro_data`` is the output of a register loaded at
       R + 3 and valid until R + 4, where the top captures it
   * - ``cfg_*``
     - driven by a top register and captured at the next edge
   * - ``st_coef``
     - follows ``cfg_coef_sel`` after two edges (input register, output register). Each
       coefficient register loads where the Horner pipeline first uses it, so ``st_coef``
       shows coefficient k of a set that a sample loads or switches to from edge
       E2 + max(1, 2(N - k)) + 1 of that sample, N being the order. At order 3, c3 shows
       from E2 + 2 and c0 from E2 + 7.
   * - ``st_busy``, ``st_overflow``
     - registered outputs

The partition applies the pixel and bank rules of the top only through ``sc_addr`` and
``sc_weight``, so a bank operation with weight 0 adds 0. ``sc_valid`` and ``bg_valid`` of a
disabled channel stay 0. ``bg_first`` and ``bg_ring_start`` are ignored unless ``bg_valid`` is
high. Configuration words reset to the top's register reset values (coefficients 0,
``PSCALE`` 1000.0, ``LAMBDA`` 1.0). The fields of the result word are given in
*Gaillardia-HMA specification*, section Memory test.

The partition relies on two spacing rules that the top keeps:

* ``ro_req`` never reads a word that one of the three bank operations before it touched. An
  assertion in the partition stops a second read of a word within three operations.
* The partition captures ``bg_first`` no sooner than two edges after it captures the last
  ``cfg_write``. The top never sends a wafer's first sample sooner than that after a
  configuration write.


Pass-through
============

``pt_in[i]`` appears on ``pt_out[i]`` exactly two ``pt_clk`` cycles later, through a stage at
the north end of the spine and a stage at the south end. The bus has no handshake and no
valid bit, and every word is passed.


Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. The crossing registers
between the core and lite domains, and the state that feeds them, are cleared at the third
rising edge of their own clock after their reset pin falls. The rest of a domain is cleared as
soon as the pin falls.

.. list-table:: Core reset
   :header-rows: 1
   :widths: 18 42 40

   * - Port
     - During reset, and transfers in flight
     - After release
   * - samples
     - ``smp_ready`` low. Samples already accepted are lost and write nothing.
     - ``smp_ready`` stays low through the clear sweep and rises within the bound of the
       specification. A sample offered in the first cycle after release waits and is taken
       when ``smp_ready`` rises.
   * - readout
     - ``m_axis_tvalid`` falls at once. A readout in progress ends without ``tlast``, and its
       partial map is lost, so the receiver must be reset with the block or discard it.
     - No beat is sent until the next readout command.
   * - AXI4-Lite
     - The slave may still complete a handshake at the first two ``lite_clk`` edges after
       ``core_rst_n`` falls, and answers it with SLVERR and read data 0. From the third edge
       it accepts nothing until the core domain is out of reset. An access that the core had
       not acknowledged when the pin fell is answered with SLVERR and read data 0 and has no
       effect, and one that the core acknowledged earlier gets its normal response. Nothing written before the reset survives it,
       since the configuration returns to its reset values.
     - An access offered in the first cycle after release is accepted once the lite side
       sees the core domain out of reset, and is served under the clear-sweep rules (reads
       answered, configuration writes and commands refused with SLVERR).
   * - pass-through
     - unaffected
     - unaffected

.. list-table:: Lite reset
   :header-rows: 1
   :widths: 18 42 40

   * - Port
     - During reset, and transfers in flight
     - After release
   * - AXI4-Lite
     - The slave may still complete a handshake at the first two ``lite_clk`` edges after
       the pin falls, and from the third it is idle with every ready and valid output low.
       For a transfer in flight, no response is given (the master is reset too). A write that
       the core side has already acknowledged has taken effect, otherwise it has not. No
       other register changes and the configuration is kept.
     - The slave accepts nothing before the third ``lite_clk`` rising edge after the pin
       rises. An access offered in the first cycle after release waits and is then served
       normally.
   * - samples, readout
     - unaffected, and a readout in progress continues
     - unaffected
   * - pass-through
     - unaffected
     - unaffected

.. list-table:: Pass-through reset
   :header-rows: 1
   :widths: 18 42 40

   * - Port
     - During reset, and transfers in flight
     - After release
   * - pass-through
     - Both stages are zero and ``pt_out`` is 0. Words in the stages are lost.
     - The first word passed is the one on ``pt_in`` at the third ``pt_clk`` rising edge
       after the pin rises (the fourth if the synchronizer's first flop resolves late). A
       simulation that releases the reset between edges sees the third. Until that word
       arrives ``pt_out`` stays 0.
   * - all others
     - unaffected
     - unaffected

Resets asserted together act as each does alone. A core and a lite reset together end an
AXI4-Lite transfer with no response and leave the configuration at its reset values. Each
reset must be held low for its minimum length (*Gaillardia-HMA specification*, section
Resets).


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Samples hitting the same pixel at distance 1, 2, or 3 or more
     - Every map word equals the exact sum, modulo 2^32, of all terms added to it, in any
       spacing. Forwarding replaces the read at distances 1 and 2, and port A never reads
       the address that port B writes on the same edge.
   * - The four footprint pixels of one sample
     - Always in four different banks, also at the map edge.
   * - A register read and a register write waiting together
     - The write is served first. A read of the written register returns the new value if
       the write was answered OKAY.
   * - AXI4-Lite write address and write data in different cycles
     - The write waits until both are held. A read that is waiting before that may be served
       first.
   * - A read of ``STATUS``, ``OVERFLOW``, a counter or ``COEF_CUR`` at an edge where the
       value changes
     - The value before or after the change; the order is free. Each ``COEF_CUR`` word comes
       from one coefficient set.
   * - Readout command during a readout or the clear sweep
     - SLVERR, no effect.
   * - Readout command with a wafer open
     - Taken. A sample accepted at the same edge belongs to the wafer that is read out.
   * - Readout command with no wafer open
     - Taken, and maps of zeros are sent. A sample accepted at the same edge opens a wafer of
       one sample, which is read out.
   * - Configuration write while a wafer is open, a readout runs or the clear sweep runs
     - SLVERR, nothing changes.
   * - Configuration write and a wafer's first sample offered together
     - Never taken at one edge (section Sample stream). If the sample is accepted first, the
       wafer is open and the write gets SLVERR. Otherwise the write is OKAY, and the sample
       waits one cycle and opens the wafer with the new value.
   * - Configuration write after a readout has ended
     - OKAY. The value is used from the next wafer.
   * - Memory test start and a wafer's first sample at the same or neighbouring edges
     - Never taken at one edge, because ``smp_ready`` is low at the edge that takes the start.
       A first sample accepted at the edge before, or earlier, opens the wafer, and the start
       gets SLVERR. Otherwise the start is OKAY, and samples are refused from that edge until
       the test has ended. A waiting sample then opens a wafer on maps of zeros.
   * - Memory test start while a test runs
     - SLVERR. The running test and its results are not affected.
   * - Memory test start while a wafer is open, a readout runs or the clear sweep runs
     - SLVERR, no effect. The drain before a readout counts as the readout.
   * - Readout command or configuration write while a test runs
     - SLVERR, no effect.
   * - Register read while a test runs
     - OKAY. ``STATUS`` reads 0x00000008 and ``MBIST_STATUS`` 0x00000001 (section Memory
       test registers). A read served at the edge that takes the start still shows the
       state before it.
   * - Memory test with channels disabled
     - All 20 SRAMs are tested, and every map is zero afterwards, those of disabled channels
       included.
   * - Core reset while a test runs
     - The test stops at once, the clear sweep follows, and every map is zero again. The
       result registers read 0, and a start is refused until the sweep has ended.
   * - Lite reset while a test runs
     - No effect on the test, which runs to its end and keeps its results. A start whose
       write the core had acknowledged has taken effect (section Resets at the ports).
   * - Lite reset while a start is being written
     - The order is free. The start may have been taken though its response is lost, so
       software reads ``MBIST_STATUS`` to learn whether a test runs.
   * - Samples offered during the drain or the readout
     - Not accepted (``smp_ready`` low).
   * - A readout read and a sample write on the same pixel
     - Cannot meet, because the readout waits until every pipeline is empty.
   * - A ring boundary shortly before a readout command
     - The ring start is taken or ignored by the 512-sample rule. A refit that it starts
       finishes during the readout, its result is never used, and the next wafer's first
       sample cancels it.
   * - A refit result and the switch sample
     - The new set is used from index 512 of the ring, whatever the gaps in the stream.
   * - A core reset, lite reset or pass-through reset during a transfer
     - As in section Resets at the ports.
