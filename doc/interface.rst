RDU interface
=============

The reduction unit (RDU) has four interfaces in the core clock domain ``clk``
(link, local gradient, reduced output and scan) and one in the APB clock domain
``pclk``. This manual gives what is seen at each port and register, the timing
of every handshake, and the outcome wherever two requests meet on one element,
word or resource. The hardened slice ``rdu_slice`` is described last, because
only the top level ``rdu_top`` instantiates it.

Conventions
-----------

All data ports are sampled and driven at the rising edge of their clock. A
valid/ready transfer takes place at an edge where both valid and ready are
high. A sender must hold valid and data stable until the transfer; a receiver
may change ready in any cycle. Bit 0 is the least significant bit. Element
numbers run from 0 to ``WINDOW`` - 1, where ``WINDOW`` = 1,024 x ``BANKS``. The
sizing parameter ``BANKS`` in ``rdu_pkg`` is 4, set from the first synthesis,
so the window holds 4,096 elements and ``BEATS`` = ``WINDOW`` / 16 = 256 dense
beats.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     - 
     - core clock, 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``pclk``
     - in
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``presetn``
     - in
     - async
     - APB reset, active low; also resets the core (see Resets)
   * - ``link_valid``
     - in
     - clk
     - a flit is offered
   * - ``link_data[255:0]``
     - in
     - clk
     - eight sparse slots
   * - ``link_peer[2:0]``
     - in
     - clk
     - peer that sent the flit
   * - ``link_last``
     - in
     - clk
     - last flit of that peer's chunk in this round
   * - ``link_ready``
     - out
     - clk
     - the engine takes a flit at this edge; driven by a register
   * - ``grad_valid``
     - in
     - clk
     - a dense beat is offered
   * - ``grad_data[255:0]``
     - in
     - clk
     - sixteen BF16 elements
   * - ``grad_ready``
     - out
     - clk
     - driven by a register
   * - ``out_valid``
     - out
     - clk
     - a drained beat is offered
   * - ``out_data[255:0]``
     - out
     - clk
     - sixteen BF16 sums
   * - ``out_last``
     - out
     - clk
     - the final beat of the drain
   * - ``out_ready``
     - in
     - clk
     - the consumer takes the beat at this edge
   * - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``
     - in
     - pclk
     - APB requester signals
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - pclk
     - APB completer signals
   * - ``irq``
     - out
     - pclk
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 
     - 1 in scan modes; opens every clock gate, so that a capture cycle
       clocks every register
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - in/out
     - 
     - scan chains (see Scan)

Link interface
--------------

A flit carries eight slots. Slot i lies at ``link_data[32i+31:32i]``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - valid: the slot holds an entry
   * - 30:29
     - reserved, must be 0
   * - 28:16
     - element index e
   * - 15:0
     - value, BF16

A slot is in the window when its 15-bit field ``{bits 30:29, index}`` is below
``WINDOW``. A valid slot outside the window is dropped, is not counted, and
sets ``ERROR.INDEX``. An invalid slot is ignored. A flit with no valid slot is
legal and still counts for ``link_last``.

``link_ready`` is high only in the ACCUMULATE phase, while the link stage has
room, and before the last ``link_last`` of the round's peers has been taken.
It falls in the cycle after the edge that takes the last such flit. The link
layer must hold back every peer's next chunk until the round has ended; the
engine marks the end by raising ``link_ready`` again in the next ACCUMULATE.

A flit from a peer that has already delivered its ``link_last`` in this round,
or from a peer that is not in the round's peer mask, is taken (``link_ready``
does not fall for it), dropped whole, and sets ``ERROR.PEER``. A flit with
``link_last`` from a peer in the mask marks that peer done. The peers done so
far are visible in ``STATUS.PEERS_DONE``. A flit dropped whole sets
``ERROR.PEER`` alone. Its slots are neither checked against the window nor
counted, so a slot outside the window in such a flit sets no ``ERROR.INDEX``
and no index part of ``ERROR_INFO``.

Updates to one element are added in link order: flits in the order taken, and
slots of one flit from slot 0 upward. Updates to different elements have no
order. A flit that is taken always reaches the window in the round in which it
was taken (the round ends only after every entry has been written).

The link stage holds up to three flits (input register and two skid entries),
so ``link_ready`` can fall and the link layer still see every flit that it
offered while ready was high taken.

Local gradient interface
------------------------

A dense beat k carries elements 16k to 16k + 15, element 16k + i in
``grad_data[16i+15:16i]``. The window takes exactly ``BEATS`` beats (256)
in each MERGE phase, in order k = 0, 1, ..., 255; the engine counts them.
``grad_ready`` is high only in MERGE, while the gradient stage has room and
fewer than 256 beats of the round have been taken. Each beat's element is added
after every link update of the round to that element.

Reduced output interface
------------------------

In the DRAIN phase the engine offers 256 beats, beat k carrying the BF16 sums
of elements 16k to 16k + 15 in ``out_data[16i+15:16i]``, in order of k.
``out_last`` is high with beat 255 only. ``out_valid`` stays high and the beat
stays unchanged until it is taken. ``out_ready`` acts in the cycle it is driven
(it feeds the output register's load enable directly), so one beat per cycle
is sustained, and ``out_ready`` may be toggled in any pattern. Every element of
the window is read with clear, so the window is zero at the end of DRAIN.

Arithmetic
----------

Each element is an FP32 sum that starts at +0 in every round.

1. A BF16 value b widens exactly to the FP32 value ``{b, 16'h0000}``.
2. A subnormal operand (exponent field 0, fraction not 0) is taken as a zero
   of the same sign.
3. The sum is rounded to nearest, ties to even, to 24 bits of significand.
4. A result of magnitude below 2^-126 is returned as a zero of the sign of the
   exact result. An exact zero from operands of opposite sign is +0; the sum of
   two -0 is -0.
5. A result of magnitude 2^128 or more after rounding is an infinity of its
   sign. When both operands were finite this is an overflow.
6. A NaN operand, or the sum of infinities of opposite sign, gives the
   canonical quiet NaN ``32'h7FC0_0000``.

Drain rounds each FP32 sum x to BF16 to nearest, ties to even:
``(x + 32'h7FFF + x[16]) >> 16`` for a number, and ``16'h7FC0`` for a NaN. A
finite sum that rounds to infinity is an overflow.

Round phases
------------

.. list-table::
   :header-rows: 1

   * - phase
     - code
     - open port
     - ends when
   * - CLEAR
     - 0
     - none
     - the slices have zeroed the window, the configuration has arrived in the
       core domain, and ``CTRL.ENABLE`` is 1 there
   * - ACCUMULATE
     - 1
     - link
     - every peer of the round's mask is done, and the engine holds no entry
       (link stage, decoder, decoder FIFOs, entry mux, spine and slices empty,
       every credit returned)
   * - MERGE
     - 2
     - local gradient
     - 256 beats taken and the engine holds no beat
   * - DRAIN
     - 3
     - reduced output
     - beat 255 is taken at the output

After reset the engine is in CLEAR. ``PEER_MASK`` is sampled at the edge that
enters ACCUMULATE and holds for the whole round; a write during the round
applies to the next round. With a mask of 0 the round has no peers,
``link_ready`` stays low, ACCUMULATE ends as soon as it starts, and the round
merges and drains the local gradient alone. When DRAIN ends, ``ROUND_COUNT`` increments, ``IRQ_STATUS.ROUND_DONE``
is set, and the engine enters ACCUMULATE if ``CTRL.ENABLE`` is 1, or CLEAR
otherwise. The window is already zero then, so CLEAR after a round does not
clear the slices again.

APB registers
-------------

APB transfers take a setup and an access cycle and complete at the edge where
``psel``, ``penable`` and ``pready`` are high. ``pready`` is high in every
cycle except while the APB logic is in reset, so transfers have no wait state.
``paddr[1:0]`` is ignored. A read of an address not in the table returns 0 with
``pslverr`` high; a write to it is ignored with ``pslverr`` high. A write to a
read-only register is ignored, with ``pslverr`` low. Bits outside the fields
read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5244_0104
     - [31:16] 0x5244, [15:8] version 1, [7:0] ``BANKS`` (0x5244_0108 at
       eight banks)
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE: the engine may leave CLEAR and start rounds
   * - 0x008
     - PEER_MASK
     - RW
     - 0xFF
     - [7:0] peers taking part in the next round
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [1:0] PHASE, [15:8] PEERS_DONE: the peers done in the current or last
       round, cleared on entry to ACCUMULATE and by a core reset,
       [16] CONFIG_PENDING
   * - 0x010
     - ERROR
     - W1C
     - 0
     - [0] INDEX, [1] PEER, [2] OVERFLOW, [3] NAN, sticky
   * - 0x014
     - ROUND_COUNT
     - RO
     - 0
     - rounds completed since the core reset, wraps
   * - 0x018
     - ENTRY_COUNT
     - RO
     - 0
     - the valid slots inside the window of flits that are not dropped whole,
       since the core reset, wraps
   * - 0x01C
     - STALL_COUNT
     - RO
     - 0
     - core cycles with ``link_valid`` high and ``link_ready`` low in
       ACCUMULATE since the core reset, wraps
   * - 0x020
     - IRQ_ENABLE
     - RW
     - 0
     - [0] ROUND_DONE, [1] ERROR
   * - 0x024
     - IRQ_STATUS
     - W1C
     - 0
     - [0] ROUND_DONE, [1] ERROR: set at the edge where any error event
       arrives, whether or not its ERROR bit is already set
   * - 0x028
     - ERROR_INFO
     - RO
     - 0
     - release 1.1 only, deferred (see Error information): [14:0]
       INDEX_SLOT, [18:16] INDEX_PEER, [26:24] DROP_PEER

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, from a register.
``ERROR.NAN`` is set when a drained element is a NaN. ``ERROR.OVERFLOW`` is set
by an addition of two finite operands in a slice whose result is an infinity,
and by drain rounding of a finite sum to a BF16 infinity. Both drain events are
raised when the drain unit rounds the element, which can be before the output
takes the beat that holds it.

``STATUS``, the counters and the error and round events are sampled in the
core domain and sent to the APB domain by a toggle handshake, so a read sees
them between 4 and about 12 ``pclk`` cycles late. ``STATUS.CONFIG_PENDING`` is
1 from a write of ``CTRL`` or ``PEER_MASK``, and from five ``pclk`` cycles after
either reset falls, until the core domain's acknowledge of the value has
returned. A write that sets an ERROR bit to 1 clears it in the same edge as a new
event would set it: the event wins.

Error information
-----------------

``ERROR_INFO`` belongs to release 1.1 (``ID`` version 2), which is deferred.
Releases 1.0 and 1.0.1 (``ID`` version 1) have no ``ERROR_INFO``: a read of
0x028 returns 0 with ``pslverr`` high, and a write is ignored with ``pslverr``
high. In release 1.1, ``ERROR_INFO`` names the source of the first error of two kinds, so that
software can find the peer at fault from the registers alone.

.. list-table::
   :header-rows: 1

   * - field
     - belongs to
     - value
   * - INDEX_SLOT [14:0]
     - ``ERROR.INDEX``
     - bits 30:29 and the index (bits 28:16) of the slot that set the bit, as
       ``{slot[30:29], slot[28:16]}``
   * - INDEX_PEER [18:16]
     - ``ERROR.INDEX``
     - ``link_peer`` of the flit that held that slot
   * - DROP_PEER [26:24]
     - ``ERROR.PEER``
     - ``link_peer`` of the dropped flit that set the bit

A slot is outside the window when it is valid and its 15-bit field
``{slot[30:29], slot[28:16]}`` is ``WINDOW`` or more, so INDEX_SLOT is never
below ``WINDOW``. The fields of one ERROR bit are taken by the event that sets
that bit from 0, and are then held while the bit stays set, so later events of
the same kind change nothing. A write of 1 that clears the bit also clears its
fields, and the next event of that kind is taken again. The fields are 0
whenever their ERROR bit is 0, and both parts are independent of each other.

Events reach the APB domain in status snapshots (see above). Where several
events of one kind reach one snapshot, the first in link order is kept: the
flit taken first and, within a flit that holds several slots outside the
window, the lowest slot. A write of 1 to the ERROR bit at the edge where a
snapshot with a new event of that kind arrives follows the rule for the bit:
the event wins, the bit stays set, and the fields are those of that snapshot's
first event.

Resets act on ``ERROR_INFO`` as on ``ERROR`` (see Resets). ``rst_n`` alone
keeps both. An event that the core domain had sampled but not yet sent when
``rst_n`` fell is lost together with its fields, and one in a snapshot that
was in flight may arrive or be lost; when it arrives, its fields arrive with
it (see Resets for a snapshot that arrives twice). ``presetn`` clears both.

Scan shift leaves arbitrary values in ``ERROR`` and ``ERROR_INFO``, as in
every other register, so ``presetn`` must be asserted after a scan test
before functional use.

Configuration crossing
----------------------

``CTRL`` and ``PEER_MASK`` reach the core domain as one word through a toggle
handshake (request toggle from ``pclk`` to ``clk``, acknowledge toggle back,
each through a two-flop ``rdu_sync``). A new transfer starts when the previous
one is acknowledged, with the registers' values at that time. After any reset
the configuration is sent again, and the core domain counts as having none
until it arrives; round control stays in CLEAR until then.

Each word that crosses, the configuration word and the status snapshot with
its events, is loaded only at the edge that toggles its request, and never
while its sending end is in reset, so the receiving end always takes a word
that is stable. The reset of a sending end returns its request toggle to 0,
which the receiving end can take as one more transfer of the word last sent.
Neither end starts a transfer after its reset until the far end has taken or
dropped the last one, because the acknowledge synchronizers run through the
resets.

Resets
------

Both resets are asynchronous active-low inputs. Each is synchronized into every
domain that it clears, and asserted and released there at clock edges. Ready
registers (``link_ready``, ``grad_ready``, ``pready``) enter reset one cycle
ahead of the logic behind them and leave it no earlier than that logic, so that
no port takes a transfer at the edge where its logic enters reset, nor while it
is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - core domain and slices
     - APB registers (CTRL, PEER_MASK, ERROR, ERROR_INFO, IRQ_ENABLE,
       IRQ_STATUS)
     - both ends of the crossings, STATUS and counters
   * - ``rst_n`` alone
     - reset, window cleared
     - keep their values
     - reset; the configuration is sent again
   * - ``presetn`` alone
     - reset, window cleared
     - reset
     - reset
   * - both
     - reset
     - reset
     - reset

``presetn`` resets the core too, so the core can never run a round with a
configuration that software did not write: ``CTRL.ENABLE`` is 0 after
``presetn``, and the new round cannot start until software enables it.
Whatever round was in progress is lost, and the slices zero the window before
the next ACCUMULATE.

A core reset ends the round in progress. The drain stops without
``out_last`` and its beats are to be dropped, and the link layer and the
gradient source start the next round with its first flit and first beat. A
flit or beat still offered across the reset is taken as the first of the next
round.

At the edge where the core reset takes effect, the status snapshot last sent
can arrive a second time, with the same values and events, before the APB end
of the crossing enters reset. An event in it then sets its ERROR bit and
``IRQ_STATUS.ERROR`` again, together, and ``STATUS`` and the counters read the
same values until that end's reset clears them.

An APB transfer under way when ``presetn`` falls, or started while it is low,
either completes before the APB logic enters reset, with the values from
before it, or waits with ``pready`` low and completes after the release, with
the reset values.

Minimum length: each reset must stay low for at least 40 ns and for at least
four cycles of each clock (four ``pclk`` cycles at 100 MHz cover both). Both
clocks must run while a reset is low, since each reset acts on a domain only at
that domain's clock edges. After ``rst_n`` or ``presetn`` rises, the core
domain leaves reset within four ``clk`` cycles, and the slices then take 128 cycles to clear the window
before round control may leave CLEAR. The APB logic leaves reset within four
``pclk`` cycles; an APB transfer started in the first cycle after the release
waits with ``pready`` low until then.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two updates of one element, at any distance in time, from one flit or
       from different flits and peers
     - both are added, in link order
   * - updates of the two elements of one word (elements e and e + 4 at the
       top, j and j + 1 in a slice) at any distance
     - both are added; neither is lost
   * - a dense beat and a sparse entry of the same element
     - cannot meet: MERGE starts only when every sparse entry is written
   * - a drain read and a write of the same word
     - cannot meet: DRAIN starts only when every dense beat is written
   * - an APB write of ``PEER_MASK`` or ``CTRL`` during a round
     - applies from the next entry to ACCUMULATE
   * - an APB write of 1 to an ERROR or IRQ_STATUS bit in the cycle that the
       event arrives
     - the bit stays set
   * - two events of one ERROR kind in one status snapshot
     - ``ERROR_INFO`` takes the first in link order, if the bit was 0
   * - an event of one ERROR kind while that bit is already set
     - the bit and its ``ERROR_INFO`` fields keep the first event
   * - ``link_last`` twice from one peer in a round
     - the second flit is dropped and sets ``ERROR.PEER``
   * - a reset during any transfer
     - the link and gradient ports take no transfer at the edge where the
       core reset takes effect and keep ready low until the phase opens
       again. ``out_valid`` falls at that edge, a beat taken at it belongs to
       the lost round, and ``out_valid`` stays low until the next DRAIN
   * - both resets, in any order and overlap
     - as ``presetn`` alone, once both have risen

Scan
----

In scan shift (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 100 MHz.
The top has eleven chains. Chain 2s + c (s = 0 to 3, c = 0 or 1) is chain c of
slice s, brought from ``scan_in[2s+c]`` to ``scan_out[2s+c]``. Chains 8 and 9
hold the top's own ``clk`` registers and chain 10 its ``pclk`` registers. No
chain mixes clocks, and the synchronizers' flip-flops are on no chain. The
SRAMs are neither read nor written while ``scan_en`` is 1.

Slice ports
-----------

The slice ``rdu_slice`` is a hardened partition with every input and output
registered at its edge.

.. list-table::
   :header-rows: 1
   :widths: 20 6 74

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - clock tap
   * - ``rst_n``
     - in
     - synchronous reset, active low, registered again inside
   * - ``ent_valid``, ``ent_kind[1:0]``, ``ent_data[127:0]``
     - in
     - one entry beat per cycle at most
   * - ``ent_credit``
     - out
     - a pulse for each beat that leaves the input FIFO
   * - ``drn_valid``, ``drn_data[127:0]``
     - out
     - the four FP32 sums of one drain command
   * - ``slice_idle``
     - out
     - nothing queued or in flight, and the clear sequence done
   * - ``slice_ovf``
     - out
     - a pulse for each cycle in which an adder of the slice overflowed
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in/out
     - two scan chains

Entry beats
~~~~~~~~~~~

Within slice s = e[1:0] the element is j = e[12:2]. Its word holds two
elements, j[0] being the lane. Bank and word are ``(j >> 1) mod BANKS`` and
``(j >> 1) div BANKS``, that is j[2:1] and j[9:3] for four banks.

.. list-table::
   :header-rows: 1

   * - ``ent_kind``
     - beat
     - ``ent_data``
   * - 0
     - sparse
     - four entries, entry n at [32n+31:32n] = {valid, 4'b0, j[10:0], bf16}
   * - 1
     - dense
     - [15:0] element 16k + s, [31:16] 16k + s + 4, [47:32] 16k + s + 8,
       [63:48] 16k + s + 12, [71:64] beat number k (``BEAT_BITS`` = 8 bits)
   * - 2
     - drain
     - [7:0] beat number k
   * - 3
     - reserved
     - the beat is taken and ignored

A dense or drain beat k addresses two whole words of the slice: banks
2(k mod (``BANKS``/2)) and 2(k mod (``BANKS``/2)) + 1 at word
k div (``BANKS``/2), that is banks 2(k mod 2) and 2(k mod 2) + 1 at word k div 2
for four banks. The top sends a beat only while
it holds a credit for the slice. It starts with 12 credits (the input FIFO
depth), spends one per beat and regains one per ``ent_credit`` pulse. A beat
sent without a credit is lost.

Entries of one sparse beat are applied in entry order, and beats in arrival
order. A sparse entry reaches its written sum in the bank's SRAM at most 9
cycles after the beat is in the slice's port register, when it meets no
contention.

Drain return
~~~~~~~~~~~~

``drn_data`` holds the sums of a drain beat k: [31:0] element 16k + s,
[63:32] 16k + s + 4, [95:64] 16k + s + 8, [127:96] 16k + s + 12, and the two
words are zero afterwards. In the DRAIN phase, where the slice holds nothing
else, ``drn_valid`` follows the drain beat's port register by 8 cycles, the
same for every beat and every slice, so the four slices return in lockstep.

Slice reset
~~~~~~~~~~~

While ``rst_n`` is low the slice ignores ``ent_valid`` and drives
``ent_credit``, ``drn_valid`` and ``slice_ovf`` low and ``slice_idle`` low.
After ``rst_n`` rises, the clear sequencer writes zero to all 128 words of every
bank (128 cycles), and ``slice_idle`` rises 132 cycles after the release. The top holds its credits at
12 and sends nothing to a slice in reset.
