Specification
=============

Banister-UACR replays an underwater acoustic channel.
Transmit samples enter at 480 kS/s and are kept in a delay line of 2,048
samples.
Each of 32 propagation paths reads the delay line at its own moving delay,
resamples it with a cubic Farrow interpolator and keeps its last 32 resampled
values as a history.
Four tap lanes weight each path's history by 32 complex tap gains, which are
interpolated linearly between impulse-response frames, and sum the products
into four receive channels.
A combiner scales and saturates the sums and hands one output set of four
complex samples to the DAC interface every 264 cycles.

The block is implemented on IHP SG13G2 at 126.72 MHz (7.891 ns, 264 times the
sample rate).
The same RTL, with the sky130 technology layer, gives the sky130 reference
netlist, and the two netlists must produce bit-identical output.
The ports, registers, schedule and resets are given in the chapter Interface.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - derivation
   * - LANES
     - 4
     - set after the first synthesis (85,942 cells before layout, against a
       plan of about 95,000 placed instances)
   * - paths
     - 8 per lane, 32
     - path p belongs to lane p div 8 as its path q = p mod 8
   * - taps
     - 32 per path, 256 per lane
     - one complex tap per lane and cycle fills 256 of the 264 cycles
   * - channels
     - 4
     - each path is assigned to one channel by the channel map
   * - delay line
     - 2,048 samples of 32 bits
     - four banks of 512; sample s in bank s mod 4 at address (s mod 2048) div 4
   * - delay range
     - 1 + 2^-21 to 2,046 samples
     - the four samples that the Farrow reads must all be written and not yet
       overwritten
   * - compression
     - rate 0.98 to 1.02
     - 2% either way
   * - latency
     - 261 to 524 cycles
     - chapter Interface, section Latency; limit 552

The requirements accept two to five lanes, and four were kept.
The Farrow's slot order, the tracker's word layout, the loader's word order
and the combiner's two parts of two lanes each are written for four lanes.
Five lanes would also need 80 tracker words, more than the 64 x 64 macro
holds, and an update pass of 160 cycles, which no longer fits between the
Farrow pass and the end of the period.

Function
--------

Numbers are two's complement unless called unsigned.
``>>>`` is an arithmetic right shift, which rounds towards minus infinity.
sat16(x) limits x to -32,768 to 32,767.
Output set m is computed in period m, and its samples are sample m and older.

Writer and delay line
~~~~~~~~~~~~~~~~~~~~~

The write slot of period m stores the held transmit sample, or zero, as
sample m, in bank m mod 4 at address (m mod 2048) div 4.
The newest sample during the Farrow pass of period m is therefore
n = m mod 2048.

Tracker
~~~~~~~

Each path p has a pointer P (unsigned 11.21, in samples, modulo 2,048), a
rate R (unsigned 2.30) and a step S (signed 32 bits, in units of R).
The pointer's integer part i = P[31:21] and its fraction
mu = P[20:5] (unsigned 0.16) are used by the Farrow pass of the period.
The distance of a path is d = (n - i) mod 2048.
The tracker keeps d within 2 to 2,046, so the Farrow's four samples i-1 to
i+2 are always written and never overwritten.
The delay of the path is n - P, between 1 + 2^-21 and 2,046 samples.

The update pass of period m computes the state of period m+1, with
n' = (m + 1) mod 2048:

1. P' = (P + (R >> 9)) mod 2^32.
2. If d' = (n' - P'[31:21]) mod 2048 is 0, 1 or 2,047, the path is at a limit:
   P' = (P + 0x0020_0000) mod 2^32 (an advance of exactly one sample, which
   keeps d) and ``DELAY_LIMIT[p]`` is set.
3. R' = R + S, computed exactly (R unsigned and S signed, 34 bits).
   If R' is above RATE_MAX = 0x4147_AE14 (1.02) it becomes RATE_MAX, if it is
   below RATE_MIN = 0x3EB8_51EC (0.98) it becomes RATE_MIN, and in either case
   ``RATE_LIMIT[p]`` is set.
4. S' = S.

A load from ``PATH_COMMIT`` replaces the results of the fields that it
names.
The limit bits of steps 2 and 3 are set as computed, even where a load then
replaces the result:

* delay D: Dc is D limited to 0x0020_0001 to 0xFFC0_0000 (``DELAY_LIMIT[p]``
  is set if it was limited), and P' = ((n' << 21) - Dc) mod 2^32;
* rate: R' is the loaded rate limited to RATE_MIN to RATE_MAX
  (``RATE_LIMIT[p]`` is set if it was limited);
* step: S' is the loaded step.

After a reset every path has P = 0xFFC0_0000 (a distance of 2 in period 0),
R = 0x4000_0000 and S = 0.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

For each path in period m, the samples x(-1) to x(2) are the delay-line
samples i-1 to i+2 (modulo 2,048).
I and Q are computed alike, each with full precision until the last step:

* a3 = -x(-1) + 3x(0) - 3x(1) + x(2)
* a2 = 3x(-1) - 6x(0) + 3x(1)
* a1 = -2x(-1) - 3x(0) + 6x(1) - x(2)
* a0 = 6x(0)
* b2 = a2 + ((mu x a3) >>> 16)
* b1 = a1 + ((mu x b2) >>> 16)
* b0 = a0 + ((mu x b1) >>> 16)
* y = sat16((b0 x 43,691 + 2^17) >>> 18)

These are six times the coefficients of cubic Lagrange interpolation through
x(-1) to x(2), evaluated in Horner form, and 43,691 / 2^18 stands for 1/6.
From full-scale inputs, a3 and a0 fit in 19 bits, a2 and a1 in 20, b2 in
21, and b1 and b0 in 22.
At mu = 0.5 the weights are -1/16, 9/16, 9/16 and -1/16, whose magnitudes sum
to 1.25, so the result can exceed 16 bits before saturation.
x(2) has a non-zero weight whenever mu is not zero.
The result is written into the path's history at slot m mod 32.

Lane
~~~~

Output set m uses the active gain half A(m) and the frame index f = f(m)
(chapter Interface, section Frame boundary).
For tap k of path p, with gain (g0I, g0Q) and slope (sI, sQ) from word
32q + k of the lane's active half:

* gI = sat16(g0I + ((sI x f) >>> 8)), and gQ alike
* hI, hQ = the history of path p at slot (m - k) mod 32, that is the Farrow
  result of output set m - k (zero before the first Farrow pass after a reset)
* pI = gI hI - gQ hQ and pQ = gI hQ + gQ hI

Each lane sums pI and pQ over its 256 taps into the channel that the channel
map assigns to the path, in 41-bit accumulators, one complex accumulator for
each channel.

Combiner
~~~~~~~~

For each channel c, the lanes' sums are added into a 43-bit value s, and
the output is sat16((s + r) >>> SCALE), where r = 2^(SCALE-1) for SCALE above
zero and 0 for SCALE = 0.
``dac_data`` carries the four channels of set m at the strobe of period m+1.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - unit
     - module
     - function
   * - sequencer
     - ``uacr_sequencer``
     - phase counter, period count, slot strobes, frame boundary decision and
       the active half one cycle ahead
   * - writer
     - ``uacr_writer``
     - transmit holding register and ``tx_ready``, underrun count
   * - delay line
     - ``uacr_delay_line``
     - four bank wrappers, write slot, Farrow read addressing and rotation
   * - tracker
     - ``uacr_tracker``
     - tracker memory wrapper, Farrow pointer reads, update pass, commits
   * - Farrow
     - ``uacr_farrow``
     - rotation, coefficients, Horner steps, 1/6 scaling, saturation
   * - lane (x LANES)
     - ``uacr_lane``
     - gain and history wrappers, gain interpolation, complex multiply, channel
       accumulators
   * - frame loader
     - ``uacr_loader``
     - frame port, 16-word FIFO, group writes, frame checks
   * - combiner (x 2)
     - ``uacr_combiner``
     - one part in each arm, ``u_combiner_se`` for lanes 0 and 1 and channels
       0 and 1 with ``dac_strobe``, ``u_combiner_nw`` for lanes 2 and 3 and
       channels 2 and 3: pair sums for the other part, channel sums, rounding,
       scaling, saturation, DAC registers
   * - register file
     - ``uacr_regfile``
     - registers and the core side of the mailbox
   * - ring node
     - ``uacr_ring_node``
     - packet parsing, forwarding, responses and the ring side of the mailbox
   * - reset and fill
     - ``uacr_fill``
     - fill pass after a core reset

Every memory, clock gate and synchronizer is a wrapper in the technology
layer (``rtl/tech/ihp`` or ``rtl/tech/sky130``), chosen at build time.
A memory wrapper registers its inputs and captures its read data in a register
next to the macro's pins, so a request presented in cycle c is taken by the
macro at the end of cycle c+1 and its read data are available in cycle c+3,
in both kits.
A write presented in cycle c takes effect at the end of cycle c+1.

The schedule inside one period, with j the Farrow slot (0 to 31) of path
p = 8 x (j mod 4) + j div 4 and k' = 32q + 31 - k the tap slot of tap k of
path q:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - phase
     - step
   * - 8 + j
     - tracker memory request for the pointer of slot j
   * - 10
     - write-slot request to bank m mod 4
   * - 11 + j
     - bank read requests for slot j (all four banks)
   * - 14 + j
     - bank read data of slot j
   * - 24 + j
     - Farrow output register of slot j (ten cycles of rotation, coefficients,
       three Horner steps and the 1/6 scaling)
   * - 25 + j
     - arrival register in the lane, and history write request
   * - k'
     - gain and history read requests for tap slot k' (0 to 255)
   * - k' + 7
     - accumulation of tap slot k' (gain interpolation and complex multiply in
       between)
   * - 265
     - lane result register loaded (phase 1 of the next period)
   * - 266
     - combiner: pair sums of the other part's channels (the two lanes of the
       arm added), registered where they leave the arm
   * - 267
     - combiner: the other part's pair sums registered where they arrive
   * - 268 to 270
     - combiner: channel sums (the arm's own two lane results, the arrived pair
       sum and the rounding term), then scaling, then saturation; DAC register
       loaded at the end of 270
   * - 271
     - ``dac_strobe`` (phase 7 of the next period)
   * - 128 + 4j
     - update pass of slot j: read pointer and rate, read step, then write
       back both words of slot j-1 in the next two cycles
   * - 256 to 263
     - frame-write slots

The tap window reads path q = 0's tap 0 at phase 31, two cycles after the
Farrow result of slot 3 (lane 3, path 0) has been written, which is the
closest pair.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - IHP macro
     - count
     - sky130 reference
     - contents
   * - gain
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - LANES
     - two sky130_sram_2kbyte_1rw1r_32x512_8
     - half h, word 32q + k: gain and slope of tap k of path q
   * - history
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - LANES
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - word 32q + s: Farrow result of path q at slot s
   * - delay-line bank
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 4
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - samples of bank b
   * - tracker
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - two sky130_sram_1kbyte_1rw1r_32x256_8
     - word p: {P, R}; word 32 + p: {S, 0}

The history memory's port A takes the Farrow's writes and port B the lane's
reads.
BIST inputs are tied inactive, every bit-mask bit is set, and A_DLY and B_DLY
are tied to 1.
The sky130 macros deliver read data after the falling edge and the IHP macros
after the rising edge, so the capture register is what makes the two kits
cycle-equal.
