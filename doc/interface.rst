Ambleside-FEC interface
=======================

The block takes slots from the detector front end on an AXI4-Stream without TREADY, returns a phase correction to
the front end, and sends decoded words to the framer on a second stream without TREADY. Neither stream can stall,
so every rule below is stated in rising edges of ``clk``. The memory test controller and the tester reach the
block through the BIST and scan ports on the south edge. The design behind these ports is described in
:doc:`specification`.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 6 22 41

   * - Port
     - Dir
     - Bits
     - Edge
     - Timing
     - Use
   * - ``clk``
     - in
     - 1
     - S
     - 8.333 ns in func (7.142 ns in the 140 MHz grade), 40 ns in shift
     - The only clock
   * - ``rst_n``
     - in
     - 1
     - S
     - asynchronous
     - Reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - W
     - func, input 3.3 ns
     - Beat valid, at most one data beat in any eight cycles
   * - ``s_axis_tdata``
     - in
     - 8
     - W
     - func, input 3.3 ns
     - Early count in [7:4] and late count in [3:0], or a configuration byte
   * - ``s_axis_tuser``
     - in
     - 1
     - W
     - func, input 3.3 ns
     - 1 on every beat of a configuration packet
   * - ``s_axis_tlast``
     - in
     - 1
     - W
     - func, input 3.3 ns
     - Last beat of a codeword or of a configuration packet
   * - ``phase_corr``
     - out
     - 12
     - W
     - func, output 4.2 ns
     - Signed phase correction, held between updates
   * - ``phase_valid``
     - out
     - 1
     - W
     - func, output 4.2 ns
     - One-cycle strobe of each update
   * - ``m_axis_tdata``
     - out
     - 32
     - E
     - func, output 3.7 ns
     - 16 information words, then the status word
   * - ``m_axis_tvalid``
     - out
     - 1
     - E
     - func, output 3.7 ns
     - High for 17 consecutive cycles per codeword
   * - ``m_axis_tlast``
     - out
     - 1
     - E
     - func, output 3.7 ns
     - High with the status word
   * - ``scan_en``
     - in
     - 1
     - S
     - constant in each mode
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - S
     - constant in each mode
     - Test mode
   * - ``scan_in``
     - in
     - 8
     - S
     - shift, input 16 ns
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - S
     - shift, output 16 ns
     - Chain outputs
   * - ``bist_en``
     - in
     - 1
     - S
     - func, input 3.3 ns
     - Hands the SRAMs to the memory test controller
   * - ``bist_sel``
     - in
     - 3
     - S
     - func, input 3.3 ns
     - Macro select
   * - ``bist_addr``
     - in
     - 9
     - S
     - func, input 3.3 ns
     - Word address in the selected macro
   * - ``bist_din``
     - in
     - 64
     - S
     - func, input 3.3 ns
     - Write data
   * - ``bist_men``
     - in
     - 1
     - S
     - func, input 3.3 ns
     - Macro enable
   * - ``bist_wen``
     - in
     - 1
     - S
     - func, input 3.3 ns
     - Write
   * - ``bist_ren``
     - in
     - 1
     - S
     - func, input 3.3 ns
     - Read
   * - ``bist_dout``
     - out
     - 64
     - S
     - func, output 3.7 ns
     - Read data of the selected macro

The edge is the side of the block that carries the pin. Functional mode (func) has ``scan_en`` and ``scan_mode``
at 0 and scan shift (shift) has both at 1. Every input is driven like an ``sg13g2_buf_4``, every output carries
10 fF, and the minimum external delay of every timed port is 0. The budgets are derived in the specification.


Slot stream
-----------

A beat is sampled at a rising edge with ``s_axis_tvalid`` high. There is no TREADY, and the block accepts every
beat outside reset. Two data beats must be at least eight edges apart. Configuration beats can come at any edge,
back to back and right after or before a data beat, so that a packet fits between two codewords at full rate.
Faster data beats can be lost or misread, but the block does not hang, and the next well-formed codeword is handled
normally.

A data beat has ``s_axis_tuser`` low and carries one slot, with the early count in ``s_axis_tdata[7:4]`` and the
late count in ``s_axis_tdata[3:0]``. The front end saturates both counts. A codeword is the run of data beats up
to and including a data beat with ``s_axis_tlast`` high, and its first beat is slot 0.


Codeword acceptance
-------------------

A codeword is accepted when both of these hold:

* It has exactly 1,536 beats, with no configuration beat among them.
* Its last beat is sampled at least 12,288 edges after the last beat of the previous accepted codeword. The first
  codeword after reset meets this at any time.

At full rate the last beats of back-to-back codewords are exactly 12,288 edges apart, so every one is accepted.

A codeword of the wrong length, or one that a configuration beat interrupts, is dropped and sets the ``dropped``
flag. The beats before the configuration beat are discarded, the packet is handled as any other, and the data beats
after it start a new codeword. A codeword whose last beat comes too soon is dropped and sets the ``overrun`` flag.
A dropped codeword produces no output, and its flag appears in the next status word sent.


Output stream
-------------

If the last beat of an accepted codeword is sampled at edge n, the block sends 17 words that the framer samples at
edges n + 12,160 to n + 12,176, with ``m_axis_tvalid`` high on each. The delay is the same whatever the decoding
did. Word i (0 to 15) holds the decisions of information bits 32i to 32i + 31, with bit m of the word being bit
32i + m. Word 16 is the status word, with ``m_axis_tlast`` high. Outside these words ``m_axis_tvalid`` and
``m_axis_tlast`` are low, and ``m_axis_tdata`` carries no meaning.

.. list-table:: Status word
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``decoded``
     - The syndrome stop was taken and ``no_pulse`` is clear
   * - 5:1
     - ``iterations``
     - Iterations run over all rounds, 0 to 18
   * - 7:6
     - ``rounds``
     - Rounds started, 1 to 3
   * - 8
     - ``bound``
     - A mean was held at a bound in some round of this codeword
   * - 9
     - ``dropped``
     - A codeword was dropped for its length or an interruption since the previous status word
   * - 10
     - ``overrun``
     - A codeword was dropped as too soon since the previous status word
   * - 11
     - ``config_error``
     - A configuration packet was discarded since the previous status word
   * - 12
     - ``no_pulse``
     - No slot of the codeword was decided a pulse at the end of decoding
   * - 13
     - ``phase_limit``
     - The loop filter clamped the value that ``phase_corr`` took with this codeword's first output word
   * - 15:14
     -
     - 0
   * - 31:16
     - ``sequence``
     - Number of status words sent since reset before this one, wrapping at 65,536

Bits 0 to 8, 12 and 13 describe the codeword being sent. The flags in bits 9 to 11 are sticky and are cleared as the status
word that carries them is formed. Each event sets its flag in exactly one status word. An event sampled at or
before the edge of a codeword's first output word (n + 12,160) shows in that codeword's status word. An event
sampled in the 16 edges after it, up to the status word's own edge, may show in that word or in the next one, and
this order is free.

``phase_limit`` belongs to the phase correction sent with the same codeword (see Phase correction below). It is part
of the RTL frozen at commit ``193b6d9``, and release 1.4's RTL sends 0 in bit 13. It is not sticky. It is 0 after
reset, and it is 0 in the status word of a codeword whose loop-filter sum lay within −2048 to 2047, however earlier
codewords went.


Phase correction
----------------

``phase_valid`` is high for one cycle, sampled at the same edge as the codeword's first output word (n + 12,160).
``phase_corr`` takes its new value at that edge and holds it until the next update. Both are 0 after reset.

``phase_corr`` is the whole offset of the front end's slot boundaries, not a step to add to it. At each
``phase_valid`` the front end replaces its offset with the new value, and every slot that it sends after that edge
uses it. One unit is 1/1024 of a slot (65.1 ps at 15 Mslot/s, 55.8 ps at 17.5 Mslot/s), so the range is −2 to +2 slots. A positive value
moves every slot boundary earlier than the front end's free-running slot clock, and a negative value later.

The sign follows from the error. Pulses that fall early in their slots put more photons in the early half, so the
error and then the correction grow positive, and moving the boundaries earlier centres the pulses again. Once the
loop has settled the error averages zero and the correction holds the offset. The loop filter and its gains are
given in the specification.

The loop filter updates once for each codeword that is sent, after that codeword's decoding and before its first
output word, and the filter's sum of the two terms is clamped to −2048 to 2047 (see the specification's Timing loop).
The update also decides ``phase_limit``, which is 1 when the sum lay above 2047 or below −2048, so that the clamp
changed it, and 0 otherwise. A sum of exactly 2047 or −2048 is sent unchanged and gives 0. Only this clamp counts,
and the saturation of the loop's integrator never sets the flag by itself. The flag waits with the correction and
goes out with it, the correction on ``phase_corr`` at the first output word's edge (n + 12,160) and the flag in bit
13 of the status word at edge n + 12,176. ``phase_corr`` still holds the same value at the status word's edge, so
the flag always describes the value on the port while the status word is sent.

The next update belongs to the next accepted codeword and comes after its decoding. That codeword's last beat is
sampled no sooner than n + 12,288, after the 17 words of the codeword before it have left, so the schedule allows
no update while a codeword's words are leaving. A codeword that is dropped is never decoded and leaves the
correction and the flag as they were. A reset clears both, along with the loop's integrator, and drops any
codeword whose status word has not been sent, so a flag taken before the reset is never reported. For example,
if the clamp acts for a codeword and ``rst_n`` falls before its status word, that codeword's remaining words are
not sent, and the next status word carries the flag of the next codeword decoded after reset.


Configuration packets
---------------------

A configuration packet is a run of beats with ``s_axis_tuser`` high, sent between codewords. It has seven beats,
a header and six fields, with ``s_axis_tlast`` on the seventh beat only.

.. list-table::
   :header-rows: 1
   :widths: 8 44 32 16

   * - Beat
     - Content
     - Clamp
     - Default
   * - 0
     - Header, 0xA5
     -
     -
   * - 1
     - Round cap, the whole byte
     - 0 becomes 1, above 3 becomes 3
     - 3
   * - 2
     - Iteration cap, the whole byte
     - 0 becomes 1, above 18 becomes 18
     - 18
   * - 3
     - Background bits 7:0
     -
     -
   * - 4
     - Background bits 12:8 in [4:0], [7:5] ignored
     - 0 becomes 1
     - 64 (0.25)
   * - 5
     - Min-sum offset in [3:0], [7:4] ignored
     -
     - 2 (0.5)
   * - 6
     - ``kp`` shift in [3:0], ``ki`` shift in [7:4]
     -
     - 4 and 6

The background is the 13-bit mean λb with 8 fraction bits, and the offset is in quarter steps. The defaults apply
from reset until the first good packet.

A packet is discarded whole, and ``config_error`` set, when its first beat is not 0xA5, when it ends with
``s_axis_tlast`` before its seventh beat, or when its seventh beat has no ``s_axis_tlast``. After a headerless or
long packet every configuration beat up to and including the next one with ``s_axis_tlast`` is discarded. A data
beat ends the discard, without a second ``config_error``, and starts a codeword. A data beat inside a packet
discards the packet, sets ``config_error`` and counts as codeword data.

A good packet updates the configuration two edges after its last beat is sampled. A codeword uses the configuration
in force at the edge that samples its own last beat, and the decoder copies it at the codeword's acceptance. A
packet therefore applies from the first codeword whose last beat follows the packet's last beat, and never to a
codeword already in decode.

At full rate the last beat of one codeword is sampled at edge n and the first beat of the next at n + 8, so the
seven edges n + 1 to n + 7 take exactly one packet. It applies to the next codeword, and no codeword is lost. For
example, a packet at n + 1 to n + 7 that sets the iteration cap to 4 leaves the codeword that ended at n decoding
with its own cap, and the codeword that ends at n + 12,288 runs at most 4 iterations.


Reset
-----

``rst_n`` is active low and asserted asynchronously. While it is low no beat is accepted, ``m_axis_tvalid``,
``m_axis_tlast`` and ``phase_valid`` are low and ``phase_corr`` is 0. Reset returns the configuration to its
defaults, clears the timing loop's integrator, the status flags and the sequence count, and drops any codeword in
flight, whether arriving, in decode or waiting for its output. A codeword lost in decode produces no output and no
flag. A reset during the 17 output words ends them at once, and the words sampled before it stand. The spacing
rule starts afresh. SRAM contents are not cleared, and nothing relies on them.

The first beat accepted is the one sampled at the third rising edge after ``rst_n`` rises. At the first edge the
functional synchronizer's first stage rises, at the second its output rises, and at the third the input registers
sample.
Beats at the first and second edges are lost. For this count ``rst_n`` must rise away from a rising edge, and the
testbench releases it at a falling edge.

A reset in mid-codeword leaves the rest of that codeword to arrive after reset. Those beats and their last beat
form a short codeword, which is dropped and flagged. For example, if reset interrupts a codeword after slot 700,
the beats that follow reset up to that codeword's last beat are dropped, the next full codeword is accepted, and
its status word has ``dropped`` set and sequence 0.

A reset in mid-packet leaves a tail of fewer than seven beats, which is always discarded with ``config_error``,
even when its first beat happens to be 0xA5. The same holds for a packet whose header falls on the first or second
edge after reset. A packet whose header is sampled at the third edge or later is accepted whole. No shifted
packet is ever applied.


BIST
----

While ``bist_en`` is high the eight macros take their inputs from the BIST ports, and the functional logic is held
in reset through the functional reset synchronizer, as by ``rst_n``. The BIST inputs are registered at the port. A macro is
accessed at the edge after its inputs were sampled, when ``bist_men`` was high and ``bist_sel`` selected it.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - ``bist_sel``
     - Macro
     - Address bits used
   * - 0
     - ``u_history``
     - ``bist_addr[8:0]``
   * - 1 to 4
     - ``u_post0`` to ``u_post3``
     - ``bist_addr[5:0]``, the rest ignored
   * - 5 to 7
     - ``u_edge0`` to ``u_edge2``
     - ``bist_addr[7:0]``, the rest ignored

A write sampled at edge n (``bist_men`` and ``bist_wen`` high) is written by the macro at edge n + 1. For a read
sampled at edge n (``bist_men`` and ``bist_ren`` high), the macro reads at n + 1, the read register takes the data
at n + 2 and the ``bist_dout`` register at n + 3, so the controller samples the data at edge n + 4. Reads can
follow each other every cycle, and ``bist_dout`` holds its value until the next read. An access with both
``bist_wen`` and ``bist_ren`` high is a write, and ``bist_dout`` holds. Its value means nothing before the first
read after reset. Byte masks are all ones, and the word layouts are those of the specification.

The macros forbid any access at the edge before and the edge after their BIST enable changes. The block forces
every functional enable low before the macros switch, and the controller must keep ``bist_men`` low around the
switch. Counting E1 as the first edge that samples ``bist_en`` high and X1 as the first that samples it low (after
``rst_n`` rises, E1 is the third edge or later, because the BIST port leaves its own reset after two edges):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - E1
     - The functional reset synchronizer's first stage falls after this edge
   * - E2
     - The functional reset asserts after this edge, clearing every functional enable
   * - E3
     - The macros switch to the BIST inputs after this edge
   * - E4
     - First edge at which ``bist_men`` may be sampled high
   * - E5
     - First BIST access by a macro
   * - X1
     - The macros switch back to the functional inputs after this edge
   * - X2
     - The functional reset is released after this edge
   * - X3
     - First beat accepted on the slot stream

The rule for the controller is that ``bist_men`` is low at every edge that samples ``bist_en`` low, at E1 to E3,
and at the last edge that samples ``bist_en`` high. Entering BIST drops the codeword in flight and exiting it
behaves as the end of a reset. An assertion in every SRAM wrapper flags an access next to a change of the BIST
enable. ``rst_n`` also clears the BIST registers, so it must not be asserted while the controller is accessing a
macro.


Scan
----

Scan is used with ``scan_mode`` high. ``scan_en`` high shifts the eight chains from ``scan_in[i]`` to
``scan_out[i]`` at 25 MHz, and ``scan_en`` low captures. While ``scan_en`` is high every clock gate is open. In
capture each gate follows its functional enable, so a register whose unit is idle keeps its shifted value. In test
``rst_n`` reaches every flop directly, bypassing both reset synchronizers, so ``rst_n`` must be high while
shifting. The chains are
stitched in layout, which records their order. In functional mode ``scan_out`` carries no meaning. A reset must
follow any use of test mode.


Shared resources
----------------

Where requests can meet on one memory or register, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - History SRAM
     - Ingest writes against the load, estimation and timing passes
     - Reads win. Every block of 5 cycles in a pass leaves one free cycle, and the ingest word waits for it, at
       most 4 cycles. Ingest writes one word every 64 cycles at full rate, so no word is lost. The two
       codewords use different halves.
   * - Posterior memory and shift network
     - Decoder, LLR load, estimation pass, timing pass, output
     - Sequenced by the scheduler and never at once. The output reads at a fixed time, when nothing else runs.
   * - Edge memory
     - Decoder reads and writes
     - A layer's reads and its writes fall in different cycles, and layers never overlap.
   * - Configuration
     - A packet against a codeword in decode
     - The packet takes effect for the next codeword to start decoding. A packet's last beat and a codeword's
       acceptance never fall in the same cycle.
   * - Status flags
     - An event against the status word that reports it
     - Within the 16 edges before the status word the event shows in that word or the next one, never in both.
       The order is free.
   * - SRAM macros
     - BIST against functional access
     - Never at once, since BIST holds the functional logic in reset. The switch follows the BIST sequence above.
