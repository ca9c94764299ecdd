Ambleside-FEC specification
===========================

Ambleside-FEC is the demapper and LDPC decoder of the optical ground-station receiver. The detector front end
delivers one slot every eight cycles of the 120 MHz clock, as an early and a late half-slot photon count. We keep
the counts of a whole codeword of 1,536 slots in SRAM, estimate the link's signal and background levels, turn
every slot into a log-likelihood ratio (LLR) and decode the codeword with layered offset min-sum while the next
codeword arrives. Estimation and decoding alternate for at most three rounds and 18 iterations in all. The 512
information bits and a status word leave on a 32-bit stream exactly 12,160 cycles after the codeword's last slot,
and a phase correction goes back to the front end once per codeword. The block sustains one codeword per 12,288
cycles, which is 5.0 Mb/s of decoded data.

The block is one flat macro on IHP SG13G2 with eight single-port SRAMs. What is seen at its ports is specified in
:doc:`interface`, and the bit-exact model in ``model/`` follows this document.


Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Work
   * - ``slot_ingest``
     - Takes beats, parses configuration packets, checks codeword length and spacing, totals the counts and packs
       eight slots a word into the history SRAM
   * - ``config_regs``
     - Holds the configuration and copies it for each codeword when its decoding starts
   * - ``channel_estimator``
     - Signal and background means, the 64-entry log table and the 31-entry LLR table of each round
   * - ``llr_generator``
     - Reads the history, maps every count to its LLR and hands 32 LLRs a block to the lanes
   * - ``decode_scheduler``
     - Base-matrix ROM, layer, iteration and round sequencing, syndrome stop, the frame timer, and the owner of
       every memory in every cycle
   * - ``shift_network``
     - 32-lane by 8-bit cyclic rotator, two register stages
   * - ``check_node_lane``
     - One lane of offset min-sum, instanced 32 times
   * - ``timing_tracker``
     - Early-minus-late error over the pulse slots and the loop filter
   * - ``output_unit``
     - Output words, status word and phase strobe
   * - ``bist_port``
     - BIST port registers, macro select and read-data multiplexer
   * - ``history_memory``, ``posterior_memory``, ``edge_memory``
     - SRAM banks with their read registers

A codeword arrives over 12,288 cycles and is written to one half of the history SRAM while the previous codeword,
in the other half, is decoded. When the last slot is accepted, the scheduler captures the configuration and runs
the rounds. Each round starts with an estimate of the means, from which the estimator builds the round's LLR
table. The LLR generator then reads the whole history once and loads the posterior memory, 32 LLRs at a time,
through the shift network and the lanes. The decoder iterates over the 32 layers of the code until the syndrome
stop or the round's share of the iteration cap. After the last round one more pass over the history gives the
timing error, and at the fixed time the output unit reads the 16 information columns and sends them with the
status word.


Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Quantity
     - Format
     - Range
   * - Half-slot counts e (early) and l (late)
     - unsigned, 4 bits, saturated by the front end
     - 0 to 15
   * - Slot count k = e + l
     - unsigned, 5 bits
     - 0 to 30
   * - Codeword total T
     - unsigned, 16 bits
     - 0 to 46,080
   * - Means λs (signal) and λb (background)
     - unsigned, 13 bits with 8 fraction bits
     - 1/256 to 8191/256
   * - Logarithms
     - unsigned, units of 1/4096
     -
   * - Channel LLR and edge message R
     - signed, 6 bits, quarter steps
     - −31 to +31
   * - Posterior P
     - signed, 8 bits, quarter steps
     - −127 to +127
   * - Q = P − R
     - signed, 9 bits
     - −158 to +158
   * - Timing error and loop integrator
     - signed, 16 bits
     - ±32,767
   * - Phase correction
     - signed, 12 bits
     - −2048 to 2047

Saturation of LLRs, messages, posteriors and the integrator is symmetric, so a w-bit signed value is held within
±(2\ :sup:`w−1` − 1). The hard decision of a value is its sign bit. A decision of 1 means a pulse, which is coded
bit 1, and a positive LLR favours no pulse.


The code
--------

The link uses a rate-1/3 quasi-cyclic LDPC code of 1,536 coded bits, 512 of them information. Coded bit n is
slot n of the codeword in arrival order, which sits in block column n / 32 (rounded down) at position n mod 32.
The information bits are n = 0 to 511, in block columns 0 to 15.

The base matrix has 32 rows (the layers) and 48 block columns of 32-by-32 circulants. It has 160 nonzero blocks
and every row has degree 5. Row 0 has four information blocks and every other row three. The parity part is a
staircase of identities. Row r holds column 16 + r and, for r > 0, column 15 + r, both with shift 0, so the model
encodes in linear time. There are no four-cycles, meaning that wherever two rows share two columns, their four
shifts do not close a loop modulo 32.

A block (r, c) with shift s connects check m of layer r, which is lane m, to coded bit 32c + ((m + s) mod 32).
For example, block (0, 3) has shift 21, so lane 0 of layer 0 sees bit 117 and lane 15 sees bit 100. The nonzero
blocks are numbered e = 0 to 159 in row order, columns ascending within a row, and each layer handles its five
blocks in that order. The number e is also the block's word in the edge memory.

The model encodes with the staircase. The parity block p\ :sub:`0` (column 16) is the sum of row 0's information
contributions, and p\ :sub:`r` (column 16 + r) is p\ :sub:`r−1` plus row r's contributions, all modulo 2. The
contribution of an information block (r, c) with shift s to check m is information bit 32c + ((m + s) mod 32).

The table below is written by ``doc/gen_base_table.py`` from the model. The script checks every property above
and refuses to write the table if one fails, and ``--check`` compares the committed table with the model.

.. include:: base_matrix_table.rst


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Instance
     - Macro
     - Contents
   * - ``u_history``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - Slot counts of two codewords
   * - ``u_post0`` to ``u_post3``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - Posteriors, 48 words of 256 bits across the four
   * - ``u_edge0`` to ``u_edge2``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - Edge messages, 160 words of 192 bits across the three

The history holds two halves. Half 0 uses words 0 to 191 and half 1 words 256 to 447, so address bit 8 selects
the half. The first codeword accepted after reset goes to half 0 and the half alternates with every accepted
codeword, while a dropped codeword leaves it unchanged. Word w of a half holds slots 8w to 8w + 7, with slot
8w + j in bits 8j + 7 to 8j exactly as it arrived on ``s_axis_tdata`` (early count in the upper nibble).

Posterior word c holds block column c. Macro ``u_post``\ *k* holds lanes 8k to 8k + 7, lane m at bits
8(m mod 8) + 7 to 8(m mod 8). Edge word e holds the 32 messages of nonzero block e. Bits 0 to 47 of ``u_edge0``,
``u_edge1`` and ``u_edge2`` serve lanes 0 to 7, 8 to 15 and 24 to 31, lane m at bits 6(m mod 8) + 5 to
6(m mod 8). Lanes 16 to 23 have no edge macro in their corner and use bits 48 to 63 of all three, lane 16 + i at
bits 6i + 5 to 6i of the 48-bit word {``u_edge2``\ [63:48], ``u_edge1``\ [63:48], ``u_edge0``\ [63:48]}.

Read data is registered at once by a register at the macro's pins, because clock to output at the slow corner is
5.15 ns for the 64- and 256-word macros and 6.42 ns for the 512-word one. Byte masks and ``A_DLY`` are tied high.
Contents are never trusted after a reset, since every round's first iteration reads the edge messages as zero and
every round loads all posteriors.


Decoding
--------

Rotations
~~~~~~~~~

The posterior of a column stays in the rotation of the last layer that wrote it, so that one shift network on the
read side serves every access and the lanes write back without rotating. Column c is stored with rotation ρ(c),
which means that position m of the stored word holds the posterior of bit 32c + ((m + ρ(c)) mod 32). A read of
block (r, c) with shift s rotates the word by δ = (s − ρ(c)) mod 32, so that lane m receives stored position
(m + δ) mod 32. The lanes write position m back unrotated, and ρ(c) becomes s. After an LLR load every ρ is 0.
Reads for hard decisions (estimation, timing and output) rotate by δ = (−ρ(c)) mod 32 and return the bits in
natural order.

For example, row 0 writes column 3 with shift 21, and the next row to use column 3 is row 5, with shift 3. Row 5
reads column 3 with δ = (3 − 21) mod 32 = 14 and leaves it with ρ = 3.

Layer arithmetic
~~~~~~~~~~~~~~~~

Each lane m works through the five blocks j = 0 to 4 of the layer, with column c\ :sub:`j`, shift
s\ :sub:`j` and edge word e\ :sub:`j`. In the first half of the layer, for each block:

* P\ :sub:`j` is the rotated posterior and R\ :sub:`j` the stored edge message, which reads as 0 in the first
  iteration of every round.
* Q\ :sub:`j` = P\ :sub:`j` − R\ :sub:`j` is kept for the second half.
* The running minima start at min1 = min2 = 255. If \|Q\ :sub:`j`\| < min1, min2 takes min1, min1 takes
  \|Q\ :sub:`j`\| and idx = j. Otherwise, if \|Q\ :sub:`j`\| < min2, min2 takes \|Q\ :sub:`j`\|. Note that the
  compare is strict, so of two equal magnitudes the first keeps idx.
* The sign product is the XOR of the signs of Q\ :sub:`j`, and the layer parity the XOR of the signs of
  P\ :sub:`j` as read.

In the second half, for each block:

* The magnitude is min2 for j = idx and min1 otherwise, less the configured offset, held within 0 to 31.
* R'\ :sub:`j` takes that magnitude, negative when the sign product XOR the sign of Q\ :sub:`j` is 1.
* P'\ :sub:`j` = Q\ :sub:`j` + R'\ :sub:`j`, saturated to 8 bits, goes to posterior word c\ :sub:`j` and
  R'\ :sub:`j` to edge word e\ :sub:`j`.
* The posterior changed sign if the sign of P'\ :sub:`j` differs from that of P\ :sub:`j`.

The offset is 4 bits in quarter steps (0 to 15). The layer's parity holds when it is 0 in every lane.

Pipeline
~~~~~~~~

With d = 5 blocks a layer and j the block number, the stages are:

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Stage
     - Cycle
     - Work
   * - S0
     - j
     - Scheduler registers the posterior address
   * - S1
     - j + 1
     - Posterior SRAM samples the read
   * - S2
     - j + 2
     - Read data registered at the pins
   * - S3, S4
     - j + 3, j + 4
     - Shift network, two register stages, with the edge message arriving alongside
   * - S5
     - j + 5
     - Q, running minima, sign product and parity, Q stored
   * - S6
     - d + 5 + j
     - R' from min1 or min2, less the offset, saturated to 6 bits
   * - S7
     - d + 6 + j
     - P' = Q + R' saturated to 8 bits, into the lanes' write registers
   * - S8
     - d + 7 + j
     - Posterior and edge SRAMs sample the writes

The layer turnaround runs from the edge that samples the layer's last read (S1 of block 4, cycle 5) to the edge
that samples its first write (S8 of block 0, cycle 12). It is 7 cycles, against a limit of 8, and an
assertion in the scheduler holds every layer to that limit. The last write lands in cycle 16, where the
next layer's first address is registered, so a layer takes 2d + 6 = 16 cycles and an iteration 512. Layers never
overlap, so there is no read-after-write hazard and no bypass. Every posterior write goes through the lanes'
write registers, the LLR load included.

Each stage added to the loop costs one cycle a layer, 32 cycles an iteration and 576 cycles at the caps, and it
also lengthens the turnaround. One more stage fits both budgets and is kept in reserve for the shift network. A
second would need 1,152 cycles against the margin of 1,089 worked out under Frame schedule, and a turnaround of 9,
so it would need S6 and S7 merged first.


Rounds, caps and the syndrome stop
----------------------------------

The configuration gives a round cap R of 1 to 3 and an iteration cap I of 1 to 18, after the clamps of the
configuration packet (see :doc:`interface`). The iterations are shared over the rounds. With per = I / R rounded
down, rounds 1 to R − 1 run per iterations each and round R runs the remaining I − (R − 1)·per. At the caps this
is 6, 6 and 6. I = 10 with R = 3 gives 3, 3 and 4, and I = 2 with R = 3 gives 0, 0 and 2. A round without
iterations still estimates and loads.

A round is an estimate, the LLR table, a load of all 48 columns and then its iterations, the first of which reads
every edge message as zero. Round 1 estimates from the codeword's total count and later rounds from the hard
decisions left by the previous round.

The syndrome stop is taken after an iteration in which every layer's parity held and no written posterior changed
sign. Decoding of the codeword then ends, with no further iterations or rounds.

A codeword whose final decisions contain no pulse is reported as not decoded, with the status flag ``no_pulse``,
even if the syndrome stop was taken. Without light (T = 0) both means are held at 1/256, every LLR is 0, every
decision is "no pulse", and the all-zero word satisfies every check after the first iteration. The bound flag
cannot tell this from a good codeword with a few background photons, whose background is held at the same bound.
The timing pass already reads the final decisions of every slot, and it notes whether any of them is a pulse. Note
that a transmitted all-zero codeword sends no pulse either and is reported the same way, so the link must not
send one, for example by scrambling its data. Because the parity is taken on the
values as read, an iteration without any sign change is needed to confirm it. The output follows at the fixed
time in every case, and its status word (see :doc:`interface`) reports whether the stop was taken, the iterations
run over all rounds, the rounds started and whether a mean was held at a bound.


Estimation and LLRs
-------------------

Round 1
~~~~~~~

Round 1 assumes that half the slots carry a pulse, so the expected total is 768·(λs + 2λb). The configured
background is held to at most T/3072, which keeps λs at least the mean count per slot. In the 8-fraction-bit
format this is:

* cap = T / 12, rounded down, and λb = the smaller of the configured background and cap. The bound flag is set
  if the cap is below the configured background.
* λb is held within 1 to 8191, and the flag is set if that acts.
* λs = T / 3 rounded down, less 2λb, held within 1 to 8191, with the flag set if that acts.

For example, a codeword with λs = 1 and λb = 0.5 has T near 1,536. With the default background of 64 (0.25) we
get λb = 64 and λs = 512 − 128 = 384 (1.5), and round 2 then corrects both from the decisions. With a
configured background of 512 (2.0), four times the true value, the cap gives λb = 128 and λs = 256 (1.0), and
the bound flag is set.

Later rounds
~~~~~~~~~~~~

Rounds 2 and 3 split the slots by the current hard decisions. With n1 slots decided as pulses, n0 = 1536 − n1,
S1 the sum of k over the pulse slots and S0 = T − S1:

* If n0 or n1 is 0, the means keep their previous values and the flag is unchanged.
* Otherwise a serial divider gives m0 = 256·S0 / n0 and m1 = 256·S1 / n1, both rounded down. λb = m0 and
  λs = m1 − m0, the difference taken signed from the unclamped quotients, and each is held within 1 to 8191 with
  the flag set if a clamp acts.

The bound flag is sticky over the codeword's rounds, is cleared when the codeword starts decoding, and is
reported in the status word.

Log table
~~~~~~~~~

The logarithm of an integer v ≥ 1 of up to 14 bits, in units of 1/4096, is built from the position p (0 to 13)
of its leading one and the six bits i right below it. For p < 6 the bits below are padded with zeros, so
i = (v shifted left by 6 − p) mod 64, and otherwise i = (v shifted right by p − 6) mod 64. Then

   lnfx(v) = 2839·p + TAB[i],  with TAB[i] = round(4096·ln(1 + (i + 0.5)/64)), i = 0 to 63,

where 2839 = round(4096·ln 2), rounding is half up, and every entry fits 12 bits (the largest is 2823).

LLR table
~~~~~~~~~

The LLR of a slot with k photons takes the Poisson form given in the README of the photon-counting soft-input LDPC
decoder (section High-Performance Optical Frontend, Advanced Configuration), λs − k·ln(1 + λs/λb), which is positive
for no pulse. With L = lnfx(λs + λb) − lnfx(λb), the estimator computes x\ :sub:`k` = 16·λs − k·L for k = 0 to 30 in
units of 1/4096, serially as x\ :sub:`k+1` = x\ :sub:`k` − L. Each value is quantized to quarter steps by rounding
to nearest with ties away from zero, q\ :sub:`k` = sign(x\ :sub:`k`)·((\|x\ :sub:`k`\| + 512) / 1024) rounded down,
and saturated to ±31. The 31 values are the round's table, and a slot's LLR is the entry at k = e + l.

At λs = 1 and λb = 0.5 (256 and 128) the log gives L = 24394 − 19905 = 4489, against 4096·ln 3 ≈ 4500. The table
starts 4, 0, −5, −9, −14, where the exact LLRs in quarter steps are 4.0, −0.39, −4.79, −9.18 and −13.58.


Timing loop
-----------

After decoding ends, a pass over the history sums the early-minus-late error over the slots whose final decision
is a pulse, err = Σ (e − l), which fits 16 bits signed (at most 23,040 in magnitude). The proportional-integral
filter then updates once per output codeword, with kp and ki the configured shift gains and >>> an arithmetic
shift that rounds down:

* integ = integ + (err >>> ki), saturated to 16 bits. Reset clears integ.
* corr = (err >>> kp) + (integ >>> 4) with the updated integ, held within −2048 to 2047.

The correction is sent on ``phase_corr`` with the first output word. For example, with the default gains (kp = 4,
ki = 6) and integ = 0, err = 100 gives integ = 1 and corr = 6, and err = −100 gives integ = −2 and
corr = −7 + (−1) = −8.

The same update notes whether the clamp of corr acted, that is whether (err >>> kp) + (integ >>> 4) lay
above 2047 or below −2048. This is ``phase_limit``, which is 0 after reset, is held with corr and is reported in
bit 13 of the status word of the codeword whose first output word carries corr (see :doc:`interface`). The
integrator's own saturation does not set it. With kp = 0, ki = 15 and integ = 0 before the update, for example:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - err
     - integ after
     - Sum
     - corr
     - ``phase_limit``
   * - 2047
     - 0
     - 2047
     - 2047
     - 0
   * - 2048
     - 0
     - 2048
     - 2047
     - 1
   * - −2047
     - −1
     - −2048
     - −2048
     - 0
   * - −2048
     - −1
     - −2049
     - −2048
     - 1

The front end replaces its slot offset with corr at each update, in units of 1/1024 slot, and a positive value
moves the slot boundaries earlier (see :doc:`interface`). The loop is closed through the front end, and its gain
depends on the light. We take the pulse as a rectangle half a slot (512 units) wide. If its centre lies x units
ahead of the slot's centre, a signal photon falls in the early half with probability 1/2 + x/512, so the error's
mean is Ns·x/256, with Ns the signal photons of the codeword. At λs = 2.5 this is 7.5x. A correction sent with the
first output word reaches only the last 16 slots of the codeword then arriving, so the loop acts with a delay of
about two codewords, and gains that ignore this make it ring. At λs = 2.5 and λb = 0.25, kp = 6 and ki = 0 bring an
offset of 100 units to within 12 units (about 1/85 slot) from the seventh codeword on, and the bench's run
``timing_loop`` holds every slot from there to that bound. The defaults are slow and suit a front end that drifts
only a little per codeword.

The bound has two parts. Without noise the loop leaves 4 units of the step at the seventh codeword, or 6 units when
the codewords carry 7% more signal photons than the mean, which raises the error's slope from 7.5x to 8x. The rest is
noise in the error sum, which spreads by about 21 counts (one standard deviation) at a residual of 0. It has two
independent sources, the rounding of each pulse slot's split (about 16), which the dither makes exact only over 512
slots of equal count, and the odd background photon (about 12), which goes early or late by slot number. A correction
takes 5/64 of the error (1/16 through the integrator and 1/64 directly), so each correction carries about 1.6 units of
noise, and three of those on top of the step's remainder come to 9 to 11. We set the bound one unit above the largest
residual seen. Over 1,000 seeded sets of ten random codewords in the model, with the offset at +100 and −100 in turn,
the largest residual from the seventh codeword on was 11, the 99th percentile 9 and the median 4, and 16 sets went
past 8 (``python3 tests/gen_cases.py --settling 1000``, which also prints the parts above). The first 200 sets alone
give 9, 9 and 4, and the bench's own set stays within 4. Other gains and light levels settle at other rates, and the
bound holds only for these.

The model and the testbench close the loop with a front end that splits each slot's photons by this rule. A slot
with s signal and b background photons, whose pulse lies x units ahead of the slot's centre after the front end's
offset is taken off, gives

* a = x + 256, held within 0 to 512, and early signal photons (s·a + d) / 512 rounded down, with the dither
  d = 317·n mod 512 for slot number n,
* early background photons (b + 1) / 2 rounded down for odd slot numbers and b / 2 for even ones,
* e and l as the sums of the early and of the remaining photons, each saturated to 15.

The slot's total k = e + l does not depend on x while both halves stay below 16, so the decisions do not either.
The dither matters. With a fixed rounding a single photon always falls in the same half for small x, so the error
jumps by about 200 as x changes sign, and the loop then rings at about 40 units instead of settling.


Frame schedule
--------------

Every pass over the history reads 48 blocks of 32 slots. A block is four history words read in consecutive cycles
and one free cycle, which the next codeword's ingest uses for its writes, so the reads take 48 × 5 = 240 cycles.
During a load the pass writes one posterior column a block, and during an estimation or timing pass it reads one
column of hard decisions a block. The history reads trail the posterior reads by four cycles, and the scheduler
ends an estimation or timing pass at its 248th cycle. A load ends when its last column is written, a few cycles
later because of the LLR generator and the write registers. The budget below allows 256 cycles for every pass. The
arithmetic of an estimate (the dividers, the log and the 31 table entries) is budgeted at 100 cycles.

Counting from the edge that samples a codeword's last beat, the worst case is at the caps (3 rounds, 18
iterations, no early stop):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Acceptance and configuration capture
     - 3
   * - Round-1 means, log and LLR tables
     - 100
   * - Three LLR loads of 256
     - 768
   * - Two re-estimations, each a pass of 256 and the arithmetic of 100
     - 712
   * - 18 iterations of 512
     - 9,216
   * - Timing pass of 256 and the loop filter of 8
     - 264
   * - Output lead, from the first output read to the first word
     - 8
   * - Total, against the first output word at 12,160
     - 11,071

The margin is 1,089 cycles. The frame timer runs from the last slot regardless of decoding, and the first output
word is sent at 12,160 in every case. The scheduler starts an iteration only if the iteration, the timing pass
and the output lead all fit before that time, so the phase correction is always fresh and the output never meets
a busy memory. The timer counts from 0 in the cycle after edge n + 3, where n is the edge that samples the last
beat, and the scheduler holds these limits:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Timer
   * - Output reads begin
     - 12,148
   * - Latest start of the timing pass
     - 11,840
   * - Latest start of an iteration (512 cycles and 4 for its syndrome check)
     - 11,324
   * - Latest start of a further round
     - 11,140

An estimate or load still running at 11,840 is abandoned for the timing pass. With the clamped caps none of these
limits acts, and they protect the fixed latency if the budget changes.

Back-to-back codewords are 12,288 cycles apart, so a codeword's 17 output words (cycles 12,160 to 12,176) are
gone before the next codeword is accepted, and decoding never overlaps.


Floorplan
---------

The outline is a rectangle 1.5 times as wide east-west as it is tall. Its core is sized so that the standard cells
after synthesis plus the eight macros fill 46% of it, and the low utilization leaves room for the shift network's
buses to bend around the macros. The outline is fixed at RTL freeze from the measured cell area (see RTL freeze
below). The plan started from an estimate of 0.60 mm² of cells. The macros are all 784.48 um wide and 64.36,
118.78 and 191.34 um tall (64, 256 and 512 words), 0.63 mm² together, which gave a planned core of 2.68 mm², near
2,004 by 1,336 um.

The macros stand in four stacks, one in each corner, and leave a cross of standard cells, made of an east-west
band across the middle and a north-south corridor between the stacks. Each stack keeps an 80 um channel between
its outer and inner macro for the read registers at the pins, and a 40.32 um gap to the die's side edge that
carries north-south wires past the stack. Soft placement blockages 60 um wide at each channel's mouth keep the
corner where channel traffic turns into the corridor free of logic. Each blockage also reaches 20 um into the
band and 20 um back over the inner macro's corner, because wires along the macro's pin edge and the bus from the
band enter the mouth there (run r12). With the frozen outline the corridor is
336.6 um wide (834.9 to 1171.5 um), and the band between the inner macros is 724.2 um tall on the west side and
796.7 um on the east, where the stack is shorter. Runs r03 to r06 and r09 set these widths from the global
route's overflow.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Stack
     - Outer row, at the die edge
     - Inner row, facing the band
   * - North-west
     - ``u_edge0``, R0, pins south into a channel
     - ``u_post0``, R0, pins south
   * - North-east
     - ``u_edge1``, R0, pins south into a channel
     - ``u_post1``, R0, pins south
   * - South-west
     - ``u_history``, MX, pins north into a channel
     - ``u_post2``, MX, pins north
   * - South-east
     - ``u_edge2``, MX, pins north into a channel
     - ``u_post3``, MX, pins north

The macros block Metal1 to Metal4 and keep their pins on one edge. Metal5 runs east-west over them, but nothing
crosses them north to south, so every north-south bus bends through the corridor. The shift network sits at the
center of the cross. The placer decides where the lanes go. Each group of eight writes its posterior bits
straight into its own macro (lanes 8k to 8k+7 into ``u_postk``), and three groups end up next to their macro's pin
edge. Lanes 16 to 23 are pulled toward the shift network and the corridor, where their edge bits arrive, and
centre about 475 um from the pin edge of ``u_post2``. Binding the groups to regions along their pin edges shortened
the write buses but cost 2.8 to 26% of the placed wire length and overflowed global routing in every variant, while
the write paths keep over 5.8 ns of slack without them (run r17). So no region is set. The floorplan check holds
each group's register centre within its own half of the band, measured from its macro's pin edge to the band's
middle line (362 um on the west side, 398 um on the east), so that no write bus crosses the shift network on that
line. Ingest, configuration, estimation
and the timing tracker take the west end of the band, next to the slot input and the phase output, and the output
unit takes the east end. The BIST, scan and reset logic sits at the south end of the corridor. The LLR generator
and its table sit beside the shift network's input.

Edge and history read registers sit in the channels at the macro pins, and the south-west lanes' edge bits are
registered once more where they enter the corridor. Wide buses are kept short and narrow ones travel. The 64-bit
history data goes to the LLR generator at the center, and only the 32-bit hard decisions go back west and east.

The router uses Metal2 to Metal5 for signals, and Metal1 carries only the cells' own wiring and rails. TopMetal1
carries the grid, and TopMetal2 belongs to the chip. Global routing holds back part of each layer's capacity for
the detailed router's vias and pin access: 25% on Metal2, which carries most pin access beside the Metal1 rails,
25% on Metal3 and 10% on Metal4 and Metal5. Metal2's share came down from 45% in runs r09, r10 and r18, each time
to clear one gcell edge in the corridor beside the north-east corner of ``u_post2``, where wires along its pin edge
turn south into the channel mouth. The detailed router still leaves no violation at 25%.


Clocks, resets and port timing
------------------------------

``clk`` is the only functional clock, 120 MHz (8.333 ns) in functional mode and 25 MHz (40 ns) in scan shift,
synchronous with the front end. The 140 MHz grade, described under Speed grades below, runs the same design at
7.142 ns. Timing is met at the slow corner (1.08 V, 125 °C) with OCV, and hold at the fast
corner too, with an uncertainty of 250 ps for setup and 50 ps for hold. The block is flat, with one level,
``ambleside_fec``, so timing across a hierarchy does not apply.

The clock enters at the middle of the south edge and the tree is rooted at the center of the die. The root buffer
is placed there by hand, and so is the tree's first branching cell when the tree builder hangs it below the root. The eight SRAM
clock pins hang on a shorter branch that reaches them about 0.8 ns ahead of the registers at the slow corner. The
reason is the macros' input hold, about 1.0 ns at the slow corner and 0.4 ns at the fast one, against a flop's
clock to output of 0.35 and 0.15 ns. With the macros as ordinary sinks several hundred of their input pins would
fail hold at both corners. The early branch covers most of it and adds the same 0.8 ns to the read paths, which
had about 1.0 ns of slack on the 512-word macro and 2.3 ns on the others. The paths into the macros lose it, and
they start at registers with most of a cycle to spare. The hold left over is repaired at both corners.

The configuration registers, the estimator, the LLR generator, the timing tracker, the output unit and the BIST
port each have a clock gate (``sg13g2_slgcp_1`` in the ``clock_gate`` wrapper) that stops them while idle, and the
lanes have four, one for each group of eight. Synthesis infers more gates of the same cell on wide register
enables. ``scan_en`` opens every gate while the chains shift. In capture (``scan_mode`` high, ``scan_en`` low) the
gates follow their functional enables, so the chains observe the enable logic and capture clocks only the registers
that the functional logic would clock. Until review item R18 the gates' test enable was ``scan_mode``, which held
them open in capture as well.

``rst_n`` is asserted asynchronously and released through two two-flop synchronizers in ``reset_sync``. The
functional one has a first stage that samples the inverse of ``bist_en``, so that BIST holds the functional logic
in reset. The other is not held by ``bist_en`` and releases the BIST port and the read registers of the posterior
and edge banks, which must keep running during BIST. The assertion clears both synchronizers at once, and the
release reaches the logic only through them. The port therefore has no external budget, and the path from
``rst_n`` inside the block is bounded at 4.0 ns, half the 120 MHz period. The 140 MHz grade keeps 4.0 ns, since
the bound sets no timing against ``clk`` in functional mode. It only keeps the reset tree short for test, where
``rst_n`` reaches every flop directly. The synchronizers' outputs are timed as
recovery and removal to every flop.

The macros' BIST enable comes from a delay line of three flops on ``bist_en``, cleared by the BIST port's reset. It
switches to BIST a cycle after the functional reset has cleared every enable, and back a cycle before the reset is
released, because the macros forbid any access in the cycle before and after a switch. The sequence is given edge by
edge in :doc:`interface`.

Two paths of the switch to BIST have one cycle each, and the kit's views time neither. ``A_BIST_EN`` changes after
E3 and must reach each macro after the macro's hold at E3 and before its setup at E4, both at the macro's own
clock pin, which the early SRAM branch puts about 0.8 ns ahead of the registers. The views give ``A_BIST_EN`` no
setup or hold, so it takes the largest of the macros' enable inputs: 0.974 and 0.939 ns at the slow corner, 0.689
and 0.677 ns at the typical one and 0.505 and 0.493 ns at the fast one, with the clock uncertainty on top. At the
slow corner that leaves 8.333 − 0.974 − 0.25 = 7.109 ns after E3 at the macro, or 5.918 ns in the 140 MHz grade,
for the launching register's clock arrival, its clock to output and the wires. The functional reset asserts after
E2 and must drop every functional enable at the macros before E3, through the clear pins of the four registers
that drive ``A_MEN`` (the scheduler's ``post_men``, ``edge_men`` and ``hist_ren`` and the ingest unit's
``write_request``). That path is timed by ``A_MEN``'s own setup and hold, with the timer's search through clear
arcs turned on for those four registers alone; every other clear pin is timed as recovery and removal only. Both
bounds apply from the clock tree on, since before it the ideal clock has no SRAM lead. ``A_DLY``, the only other
macro input without a timing check, is tied high and needs none.

Every input is registered by its first flop and every output comes straight from a flop, and budgets count from
the mean clock arrival at those registers. Every port is driven like an ``sg13g2_buf_4``, every output carries
10 fF, and the minimum external delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 28 12 22 18 20

   * - Ports
     - Mode
     - External delay
     - Left in the block
     - Reason
   * - ``s_axis_*``, ``bist_*`` inputs
     - func
     - input 3.3 ns
     - 4.78 ns
     - front end, test controller
   * - ``m_axis_*``, ``bist_dout``
     - func
     - output 3.7 ns
     - 4.38 ns
     - framer, test controller
   * - ``phase_*``
     - func
     - output 4.2 ns
     - 3.88 ns
     - converter across the front end
   * - ``scan_in``, ``scan_out``
     - shift
     - 16 ns
     - 23.75 ns
     - tester, 40% of the period
   * - ``scan_en``, ``scan_mode``
     - both
     - constant
     -
     - case analysis
   * - ``rst_n``
     - both
     - none
     - 4.0 ns bound
     - asynchronous

The time left in the block is the period less the external delay and the setup uncertainty. The phase output gets
the least, because the front end's time-to-digital converter sits across the front end from the block. The BIST
ports are timed in functional mode like the slot ports. The chip's memory test controller sits beside the south edge
on the same clock and takes the same share of the cycle as the front end, so its inputs get the slot input's 3.3 ns
and ``bist_dout`` the decoded output's 3.7 ns. In shift the tester's ports take 40% of the 40 ns period on each
side, and so do the functional and BIST ports, which the tester holds. ``scan_en`` and ``scan_mode`` are held by
case analysis, both 0 in functional mode and both 1 in shift.

Scan replaces every flop except the four of the two reset synchronizers. There are eight chains, balanced to
within one flop and stitched by placement after a first global placement. ``scan_mode`` also bypasses both
synchronizers, so ``rst_n`` reaches every flop directly in test.


Speed grades
------------

The block comes in two grades from the same RTL, constraints and scripts. The 120 MHz macro is the one described
above. The 140 MHz grade serves links at 17.5 Mslot/s, still eight cycles a slot, and decodes 5.8 Mb/s. Every
cycle count is the same in both grades, the fixed latency of 12,160 cycles and the codeword interval of 12,288
cycles included, so the grade changes only the time that they take.

The grade differs only in the functional period, a setting of the constraints (``CLOCK_PERIOD``) that the flow and
the sign-off pass in. Synthesis and every later stage then work at 7.142 ns. The outline, macro stacks, power grid
and pins are the 120 MHz macro's. The grade's floorplan copies every pin from the 120 MHz floorplan, so the chip
can take either grade in the same place, and the sign-off holds pins, pin order and outline to the 120 MHz final
layout. Scan shift stays at 25 MHz.

The port budgets keep their values in nanoseconds, so the time left in the block shrinks by the 1.191 ns of the
shorter period.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - External delay
     - Left at 120 MHz
     - Left at 140 MHz
   * - ``s_axis_*``, ``bist_*`` inputs
     - 3.3 ns
     - 4.78 ns
     - 3.59 ns
   * - ``m_axis_*``, ``bist_dout``
     - 3.7 ns
     - 4.38 ns
     - 3.19 ns
   * - ``phase_*``
     - 4.2 ns
     - 3.88 ns
     - 2.69 ns

Every input is registered by its first flop and every output leaves from a flop, so even the phase output keeps
more than a flop's clock to output and a port buffer at 140 MHz.


Power grid
----------

Standard-cell rails run on Metal1, and straps on Metal5 and TopMetal1 form the grid. The block's supply pins are
its TopMetal1 straps, 2.2 um wide with one VDD and one VSS in every 75.6 um, which the chip's TopMetal2 grid feeds.
Each SRAM's Metal4 supply pins are crossed by Metal5 stripes, with ``VDDARRAY!`` on VDD. Static IR drop is held
within 3% on each rail, and the drop measured with the feed points assumed in :doc:`integration` is far below
that.


Lane count
----------

The lane count is the parameter ``LANES``. At 16 lanes each lane would serve rows r and r + 16 of a layer with two
sets of minimum state, and each block would still be read and written once, whole. Every block then spends two
cycles in the lanes, so the reads are sampled at cycles 1, 3, 5, 7 and 9, and the second row set finishes S5 for
the last block at cycle 14. Running S6 and S7 for both row sets after that would write the first block at
cycle 18, a turnaround of 9 against the limit of 8. The 16-lane schedule therefore starts S6 for rows 0 to 15 at
cycle 14, while rows 16 to 31 finish S5, and writes the first block at cycle 17. The turnaround is then 8, a layer
takes 4d + 5 = 25 cycles, an iteration 800, and the iteration cap falls to 9. No stage is left in reserve at 16
lanes. The turnaround assertion of the scheduler and a bench run at the caps would cover this schedule, and the
model would check the decisions against the 32-lane ones after every iteration. The first synthesis at 32 lanes (run r01) gave 36,389
cells against the planned 32,000. At 16 lanes the block would be about 26,000 cells, further from the plan, so
``LANES`` is 32 and the 16-lane variant is not built.


RTL freeze
----------

The RTL of release 1.0 was frozen at commit ``e3c74d7``. Its synthesis report (``build/synth/results.rpt``) gives
37,592 cells with 5,995 registers, 577,788 um² of standard cells and 631,601 um² of macros, which at 46% and an aspect of 1.5
fix the outline. ``flow/settings.tcl`` holds it as 4,138 sites by 350 rows:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Width (um)
     - Height (um)
   * - Core
     - 1,986.2
     - 1,323.0
   * - Die
     - 2,006.4
     - 1,345.68

From here on an RTL change needs a reason from a report, a review or a failing test, and it is recorded with
that reason. The outline stays as frozen.

.. list-table:: RTL changes after the freeze
   :header-rows: 1
   :widths: 14 16 70

   * - Review case
     - Commit
     - Change
   * - R11
     - ``288b61e``
     - Configuration packets of seven beats, ``kp`` and ``ki`` in one byte, beats accepted back to back
       (``slot_ingest``)
   * - R14
     - ``288b61e``
     - The timing pass notes whether any final decision is a pulse, and the status word carries ``no_pulse`` and
       clears ``decoded`` without one (``timing_tracker``, ``output_unit``)
   * - R18
     - ``3931a5b``
     - Every clock gate takes its test enable from ``scan_en`` instead of ``scan_mode`` (``ambleside_fec``,
       ``clock_gate``), and the scan stage ties the inferred gates the same way
   * - C1
     - ``193b6d9``
     - The loop filter's update notes whether the clamp of the correction acted, and the status word carries it
       as ``phase_limit`` in bit 13 (``timing_tracker``, ``output_unit``, ``ambleside_fec``)

With R11 and R14, synthesis gives 37,612 cells with 5,997 registers, 20 cells and 2 registers more than at the
freeze. R18 moves a wire and leaves the cell count as it was.

Review case C1 adds the register ``phase_limit`` to ``timing_tracker`` and bit 13 of the status word to
``output_unit``. The RTL of release 2.0 is frozen with this change at commit ``193b6d9``, and the outline stays the
one fixed at ``e3c74d7``. With the synthesis script of that commit the RTL gives 37,715 cells and 5,998 registers,
against 38,162 cells and 5,997 registers for release 1.4's RTL (run r51). The cell count moves with the synthesis
of the surrounding logic, not with the one register and its OR gate.
