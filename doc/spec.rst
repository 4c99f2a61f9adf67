RDU specification
=================

The reduction unit (RDU) accumulates the top-K gradient entries that eight
peers send over one scale-up link into a window of 4,096 FP32 sums, adds the
local dense gradient to the window and drains it as BF16. It is built in ASAP7
at 1.0 GHz as a top level ``rdu_top`` and four copies of one hardened
partition ``rdu_slice`` (``u_slice0`` to ``u_slice3``), placed as two mirrored
pairs on either side of a vertical spine. The top takes the link flits,
unpacks their entries and steers each one over the spine to the slice that
owns its element. Each slice holds 1,024 elements in four two-port SRAMs and
accumulates into them through one read-add-write pipeline per bank.

The ports, registers, number formats, round phases and resets as seen from
outside are specified in the *RDU interface* manual. This specification gives
the design behind them, and refers to that manual instead of repeating it.

Address map
-----------

An element index e is split into fields that place the element in the
hardware. Taking the slice from the lowest bits spreads both random indices
and dense beats evenly over the four slices.

.. list-table::
   :header-rows: 1

   * - bits of e
     - field
     - meaning
   * - 1:0
     - slice
     - ``u_slice`` number s
   * - 2
     - lane
     - half of the 64-bit SRAM word (FP32 lane 0 or 1)
   * - 4:3
     - bank
     - bank and SRAM within the slice
   * - 11:5
     - word
     - SRAM address
   * - 12
     -
     - 0 for every element of the window

The sizing parameter ``BANKS`` in ``rdu_pkg`` is 4, set from the first
synthesis as described under Size. The design accepts 4 and 8 banks, because
bank and word are bit fields of j >> 1, and the arbiter and the drain pairing
work on pairs of banks, a dense or drain beat filling two adjacent banks.
Within a slice the element is j = e[12:2], its bank is the low log2(``BANKS``)
bits of j >> 1 and its word the bits above them, and the window is 1,024 x
``BANKS`` elements.
With four banks this gives j[2:1] and j[9:3], 4,096 elements and
``BEATS`` = 256 beats of 16 elements (64 x ``BANKS``). The figures in this
specification are for four banks. A dense beat of 16 consecutive elements
gives each slice four elements, which fill two whole words in a pair of
adjacent banks (*RDU interface*, Entry beats).

Arithmetic and order of additions
---------------------------------

The number rules are those of *RDU interface*, Arithmetic. Each bank has two
adders, one per lane, each a BF16 + FP32 adder in two pipeline stages (A1 and
A2). The BF16 operand is widened by appending 16 zero bits, so sparse entries
and dense beats use the same adder. A lane with no update in an operation
passes its stored value through unchanged. An adder that produces an infinity
from two finite operands raises an overflow for that cycle, and the slice
reports it on ``slice_ovf``. The drain unit at the top rounds each FP32 sum to
BF16 and detects the NaN results and the finite sums that round to infinity.

Updates to one element are added in link order. This follows from the
structure, because every stage that an entry passes is first in, first out for
any one element:

1. The link stage, the decoder FIFOs, the spine stations and the slice input
   FIFO keep the order of flits and of the beats formed from them.
2. The decoder forms a slice's beats from the flit's slots in slot order, and
   the steering writes the entries of one beat into the bank queues in entry
   order, several into one queue in the same cycle where needed.
3. An element lives in exactly one bank, and its bank queue is granted in
   queue order.
4. The bank pipeline never reads a stale word, because of the interlock and
   the forwarding described under Slice pipeline.

Each element is therefore the sum, from +0, of its updates taken one at a time
in link order, followed by the local gradient, and the reference model
reproduces it bit for bit. Updates to different elements have no order.

Round control
-------------

Round control sits at the centre of the spine and runs the phases of *RDU
interface*, Round phases. It opens one port at a time and moves to the next
phase only when the engine is empty, so that a dense beat never meets a sparse
entry in flight and a drain read never meets a dense write.

The engine counts as empty when the link stage, the decoder, the decoder FIFOs
and the entry mux hold nothing, every credit counter is back at 12, and
``slice_idle`` of every slice has been high for two cycles since the last
credit came back. The two cycles are the slice's output register and the spine
station, so the idle flag that round control reads was produced after the
slice had taken its last beat. The same condition ends MERGE after its last
beat. DRAIN ends when the output port takes beat 255.

``link_ready`` falls in the cycle after the edge that takes the last
``link_last`` of the peers in the round's mask. Without this, ``link_ready``
would stay high while the engine empties, the link layer could send the next
round's chunk into this round, and that chunk's ``link_last`` would count as a
repeat.

Two choices go beyond keeping the phases in order.

* Round control leaves CLEAR only when the configuration has arrived in the
  core domain after the last reset and ``CTRL.ENABLE`` is 1. The first round
  after reset then runs with a peer mask that software wrote, and software
  decides when rounds start.
* ``PEER_MASK`` is sampled at the edge that enters ACCUMULATE and held for the
  round. A mask that changed during a round could otherwise make the round wait
  for a peer that sends nothing, or end before a peer that does.

Top-level pipeline
------------------

The top is laid out along the spine from north to south in the order of its
data flow.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - stage
     - place
     - function
   * - link stage
     - north end
     - input register and a two-entry skid buffer, so ``link_ready`` is a
       register. Beside the input register and each skid entry it keeps the
       flit's summary for the room check (``rdu_flit_summary``: one or two
       beats per slice, slots inside the window, a slot outside it), selected
       by registers of its own; a free skid entry is loaded whenever the input
       register holds a flit, and the flit moves only into a free entry
   * - decoder
     - north of the centre
     - checks each slot against the window, tracks the peers done, counts
       entries, and forms per slice ceil(n/4) beats from its n entries in
       slot order
   * - decoder FIFOs
     - north of the centre
     - one per slice, four beats, two write ports, bypassed when empty. A flit
       is taken only when every FIFO has room for its beats.
   * - entry mux and credits
     - centre
     - per slice, picks sparse beats, dense beats or drain commands by phase
       and spends one credit per beat
   * - spine stations
     - beside each slice
     - one register stage in each direction, within 20 um of the slice ports
   * - local gradient stage
     - south end
     - input register, split into four 64-bit dense beats sent to the slices
       in lockstep
   * - drain unit
     - centre, south of the decoder
     - issues drain commands, rounds the 512-bit return to 16 BF16 values
       and feeds the return FIFO
   * - return FIFO and output register
     - south end
     - 16 beats of 256 bits, then the output register and its skid entry
   * - round control
     - centre
     - phases, end conditions, error and status events
   * - APB registers and crossings
     - south end
     - ``pclk`` domain, toggle handshakes through ``rdu_sync``

Every top port is registered next to its pin, with one exception.
``out_ready`` drives the load enable of the output register and its skid entry
directly (the output register and its skid entry, 516 flops). A registered ``out_ready`` would let the output register
choose its next beat knowing only the previous cycle's ready, and a one-cycle
stall would then lose or reorder a beat, or the drain would have to run at
half rate.

Slice pipeline
--------------

Input side
~~~~~~~~~~

A beat passes the slice's port register into an input FIFO of 12 places,
11 rows and the head register from which the steering works. The steering
logic takes one beat per cycle from the FIFO and writes its entries, or the
two word operations of a dense or drain beat, into per-bank queues of four
entries. All entries of a beat are written in one cycle, up to four into one
queue, and a beat waits in the head register until every queue it targets
has room for it. A queue entry is one word operation: word, lane mask, two
BF16 values and kind.

The bank-conflict arbiter grants up to four operations per cycle, at most one
per bank, round-robin over bank pairs. With four banks every bank whose head
may go is granted in every cycle. The two words of a drain beat are granted
together and drain beats in beat order, so both words of a beat reach the
drain return in the same cycle. A bank is skipped for one cycle when the word
at the head of its queue is the word that was granted to the same bank in the
previous cycle, because that sum is still in A1 and no stage can forward it
yet.

Bank pipeline
~~~~~~~~~~~~~

Each bank has one pipeline with two FP32 lanes. Hazards are detected and
resolved on the whole 64-bit word. Every operation carries the current value
of both lanes and writes the whole word, so an update to one lane never
overwrites a recent update to the other.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - function
   * - I
     - grant registered, read address to the SRAM
   * - R
     - SRAM read data arrives. The word address is compared with the
       operations in A2, W and X, the youngest match is selected and the
       operand word is registered, all within this cycle.
   * - A1
     - first adder stage per lane, which takes A2's sum at its input when R
       found the match in A2
   * - A2
     - second adder stage, overflow detection
   * - W
     - write register, whole-word write at the end of the cycle (zero for a
       drain, whose value goes to the drain return)
   * - X
     - copy of the word written in the previous cycle, because a read at the
       edge of a write to the same address returns an undefined word

The table gives the operand source of a second operation to the same word, by
the number of cycles d between the two grants.

.. list-table::
   :header-rows: 1

   * - d
     - first operation when the second is in R
     - operand of the second operation
   * - 1
     - not allowed (arbiter skips the bank, so d becomes 2)
     -
   * - 2
     - A2
     - A2's sum, taken at the A1 input in the next cycle
   * - 3
     - W
     - W register
   * - 4
     - X
     - X register
   * - 5 or more
     - written
     - SRAM read data

Drain and clear
~~~~~~~~~~~~~~~

A drain command is a read with clear of two words through the same pipeline,
so forwarding covers it as well. Its lanes carry no update, and the adders
pass the operand through. The two words are taken from the W stage of their
banks into the ``drn_data`` register. They cannot be taken from R, because a
drain whose word matched A2 in R receives that sum only at the A1 input.

After reset a clear sequencer writes zero to each of the 128 words of every
bank in 128 cycles and then raises ``slice_idle``, 132 cycles after ``rst_n``
rises at the slice port.

The slice's adders report an overflow on ``slice_ovf``, which is registered at
the slice edge like every other output and reaches ``ERROR.OVERFLOW`` through
the spine station and round control. Overflow cannot be inferred at the top
from drained values, because a +Inf sum that later meets -Inf drains as a NaN
with no sign of the overflow, while +Inf added to 1.0 is an infinity without
any overflow.

Slice port budgets
~~~~~~~~~~~~~~~~~~

All slice ports are on M4 on the spine-facing edge, in one order for all four
copies, with the clock tap at the middle of that edge. Every slice input and
output is registered at the edge, and the budget for each is 300 ps, inputs
and outputs alike, against the mean clock arrival at the slice registers. The
budgets are held in the slice's own constraints.

Latencies
---------

Two latencies are fixed, each an upper bound without contention. The first
table counts from the cycle in which a flit's beats leave the decoder
(cycle 0), the second from the cycle in which a beat is in the slice port
register (cycle 1).

.. list-table:: Decoder to slice port
   :header-rows: 1

   * - cycle
     - first beat of a flit for a slice
     - second beat
   * - 0
     - decoder output, decoder FIFO bypassed
     - written into the decoder FIFO
   * - 1
     - entry mux register
     - decoder FIFO head
   * - 2
     - spine station
     - entry mux register
   * - 3
     - slice port register
     - spine station
   * - 4
     -
     - slice port register

Bypassing the empty decoder FIFO is what keeps the second beat within 4
cycles. Without it the second beat would arrive at cycle 5, which about 10 %
of random flits would show (a flit gives some slice five or more entries with
probability 1 - (1 - 0.027)^4).

.. list-table:: Slice port to written sum
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - slice port register
   * - 2
     - input FIFO head, steering
   * - 3
     - bank queue head, grant
   * - 4 to 7
     - I, R, A1, A2
   * - 8
     - W, word written at the end of the cycle
   * - 9
     - W after one interlock cycle, at most

An entry therefore reaches its written sum within 9 cycles of the slice port.
A drain command is in W in cycle 8 and in the ``drn_data`` register in cycle 9
on the same count, so ``drn_valid`` follows the command's port register by
8 cycles in every slice.

Queues and credits
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - structure
     - size
     - reason
   * - slice input FIFO and credits
     - 12 beats
     - covers the credit loop of about 8 cycles and absorbs 4 beats of
       steering stalls
   * - bank queues
     - 4 operations
     - holds a beat whose four entries all fall into one bank
   * - decoder FIFOs
     - 4 beats
     - two flits of two beats each for one slice
   * - link stage
     - 3 flits
     - ``link_ready`` is a register, so flits offered while it falls are kept
   * - drain return FIFO
     - 16 beats
     - covers the drain loop of 13 cycles with 3 beats to spare

The credit loop runs from the edge that spends a credit at the entry mux
through the spine station and the slice port register to the input FIFO
(3 cycles), the beat leaves the FIFO at the earliest in the next cycle, and
the ``ent_credit`` pulse returns through the slice's output register and the
spine station to the counter (3 cycles). A credit is usable again about 8
cycles after it was spent. One beat per cycle needs at least that many
credits, and the remaining 4 let a slice absorb beats that wait for a full
bank queue without stopping the entry mux.

A bank queue must take four entries at once, because the four entries of a
sparse beat may all fall into one bank. A queue of fewer than four could never
accept such a beat and the slice would stall for good.

The drain unit reserves a place in the return FIFO at the edge where it issues
a command. The command is in the entry mux register, the spine station and the
slice port register in the three cycles that follow, and ``drn_valid``
follows the port register by 8 cycles. The return station registers the
four slices' words, the rounding to BF16 writes the beat into the FIFO at the
next edge, and the output register takes it one edge later, which releases
the place 13 cycles after it was reserved. One beat per cycle therefore needs
at least 13 places. The 16 places chosen leave 3 beats of margin and make a
FIFO of 4,096 bits.

Throughput
----------

The requirements state the sustained rates for eight banks and scale the
sparse rate with the bank count, which would ask for 3.5 entries per cycle at
four banks. The specification keeps the goal of 7 entries per cycle, and the
design meets it. The sparse rate is measured on uniformly random indices from
eight peers, with the link layer offering a flit of eight valid slots in every
cycle, as entries taken divided by the cycles from the first to the last flit
taken in a round. The merge and drain rates are elements per cycle over the
256 beats of their phase.

Sparse entries
~~~~~~~~~~~~~~

The link delivers at most one flit, 8 entries, per cycle. Each slice then
receives n entries of a flit, with n binomial (8, 1/4). A flit gives a slice
no beat with probability 0.100, one beat for 1 to 4 entries, and two beats
with probability 0.027, so a slice receives 0.927 beats per flit on average
and its port, which takes one beat per cycle, is busy 93 % of the time.

The backlog of a decoder FIFO grows by one beat when a flit brings two beats
and shrinks by one when a flit brings none, so a backlog of k beats has a
probability of about 0.27^k. A flit waits only when a slice with three beats
queued is sent two more, about 0.05 % of flits per slice and 0.2 % for the
four. The decoder thus passes about 7.98 entries per cycle.

A slice receives 2 entries per cycle at that rate, 0.5 per bank, and each bank
can take one operation per cycle. The interlock costs a cycle only when two
consecutive grants to one bank hit the same word, 1 in 128 on random indices.
The banks therefore run at about half of their capacity, and the 4 spare
places of the input FIFO absorb the beats that wait while one queue drains a
burst. The link sets the sparse rate at just under 8 entries per cycle. The
cycle model of the sparse path in the reference model gives 7.98 entries per
cycle at four banks over 20,000 random flits.

Dense merge and drain
~~~~~~~~~~~~~~~~~~~~~

A local gradient beat of 16 elements becomes four dense beats, one per slice,
each writing two whole words in banks 2(k mod 2) and 2(k mod 2) + 1 at word
k div 2. Each bank sees one operation every other cycle, every word exactly
once, so there is no hazard, and two grants per cycle are used of four. With
one beat per cycle at each slice port the merge takes 16 elements per cycle.
The drain follows the same pattern, with one command per cycle to all four
slices, the return FIFO sized for the loop above, and ``out_ready`` acting in
the cycle it is driven, so the output also carries 16 elements per cycle.

Memories
--------

Each slice has four ``fakeregfile_128x64`` two-port SRAMs (128 words of 64
bits, 8.36 x 33.6 um, all pins on the left edge on M4), 16 in all, each behind
the wrapper ``rdu_sram_2p``. The wrapper holds the read and write enables low
while ``scan_en`` is high and ties the write mask high, since every write is a
whole word. The SRAM obstructs M1 to M4 over its whole area.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - read data valid after the clock
     - 218 ps typical view, 240 ps with the 10 % derate applied in signoff
   * - input setup and hold
     - 50 ps each
   * - power
     - 3 mW per SRAM (estimate)

The SRAM clock pins are connected to the slice's tree about 60 ps ahead of the
bank pipeline flops, through two buffers: one at its feed in the bank's tree,
and one beside the SRAM's clock pins, since the bank's clock gate may stand
45 um away from them. The address and data launched by those flops then change
60 ps after the SRAM's clock edge, later than its 50 ps hold, so the SRAM
inputs need no hold buffers. Read data arrives 180 ps after the flops' clock,
which leaves about 790 ps of the 1 ns cycle (less 30 ps of uncertainty) for
the compare, the forward select and the operand register in R. The SRAM input
setup loses the same 60 ps, which a path of one register to the pins can
spare.

The simulation model of the SRAM is the project's own. It honours the write
mask, and a read of an address written at the same edge returns the stored
word inverted, so a design that relied on such a read fails in simulation.

Floorplan
---------

Grid
~~~~

Slice heights and the y origins of all four slices are multiples of 8.64 um.
This is the least common multiple of the 0.27 um row height and the pitches of
the horizontal layers that cross the slice boundary, 0.048 um on M4 and
0.064 um on M6 (270 = 2 x 3^3 x 5, 48 = 2^4 x 3 and 64 = 2^6 nm, so the
multiple is 2^6 x 3^3 x 5 = 8,640 nm). On this grid the slices' pins, rows,
straps and M6 bands line up with the top's tracks.

An 8.64 um band holds 135 M6 tracks. The top keeps a third of them, the upper
2.88 um (45 tracks) of every band over each slice, for its bus crossings and
clock wiring. The slice routes no wire and places no obstruction there, and
its abstract shows those tracks free.

Die and slices
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - placement
   * - slice
     - 70.416 x 146.88
     - east copies R0 with ports west, west copies MY with ports east
   * - spine
     - 30.24 wide
     - between the slices' inner edges, full height
   * - channel
     - 8.64
     - between the upper and lower slice of a side, no cells
   * - north margin
     - 8.64
     - pins, link stage at the north end
   * - south margin
     - 17.28
     - pins, gradient, output, APB and clock entry at the south end, and the
       APB and status logic beside the APB pins
   * - east and west margins
     - 4.32
     - no pins
   * - die
     - 179.712 x 328.32
     -

The die width is 2 x 4.32 + 2 x 70.416 + 30.24 = 179.712 um and its height
17.28 + 2 x 146.88 + 8.64 + 8.64 = 328.32 um. The south margin is two bands:
with one, global routing of the top overflowed where the gradient pins, the
APB and status logic in the margin and the spine's south end meet (657
overflows, run ``top_groute_2``), and keeping that logic out of the margin
split the status counters from the spine (-286.6 ps, ``top_place_8``); with
two bands the top's placement routes globally without overflow. The spine runs from x = 74.736 to
104.976 um, with its centre line at 89.856 um.

.. list-table::
   :header-rows: 1

   * - slice
     - position
     - origin (um)
     - orientation
   * - ``u_slice0``
     - lower west
     - (4.32, 17.28)
     - MY
   * - ``u_slice2``
     - upper west
     - (4.32, 172.8)
     - MY
   * - ``u_slice1``
     - lower east
     - (104.976, 17.28)
     - R0
   * - ``u_slice3``
     - upper east
     - (104.976, 172.8)
     - R0

Both y origins are multiples of 8.64 um (2 and 20 bands). The west margin of
4.32 um is 80 placement sites and 90 M5 pitches, and the slice width and the
spine are whole multiples of 0.432 um, so the east origin (243 x 0.432 um)
also keeps the x grid. The east and west edges carry only scan pins, at the
height of the channel between the slices: the chains of the four slices whose
scan pins face that channel, and two of the top's own chains on the east edge
(see Pins). The margin there keeps the slices off the die edge. The channel of one band is well
inside the specification's 12 um limit for plain channels.

The slice height is 17 bands. An SRAM column of four abutted SRAMs is
4 x 33.6 = 134.4 um, and 16 bands (138.24 um) would leave 1.92 um above and
below it for rows and the SRAM halo, while 17 bands leave 6.24 um. The column
is centred. Both 6.24 um and the SRAM height of 33.6 um are whole numbers of
M4 pitches (130 and 700), so the pins of every SRAM lie on the slice's M4
tracks.

The width follows from the starting utilization of 52 %, taken as standard
cells with scan flops plus SRAMs over the core. The core lies one row in from
the north and south edges, so that the outermost rails and their vias stay
inside the slice. The cell area is that of the 4-bank synthesis with every
flop but the synchronizers' swapped for its scan flop (*First placement of the
slice*, Four banks).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells with scan flops (32,486 cells, 4,065 SDFH)
     - 4,230.9 um2
   * - four SRAMs, 4 x 8.36 x 33.6
     - 1,123.6 um2
   * - total
     - 5,354.5 um2
   * - core at 52 %
     - 10,297 um2
   * - core height, 146.88 - 2 x 0.27
     - 146.34 um
   * - core width, 10,297 / 146.34
     - 70.36 um
   * - slice width, rounded up to a multiple of 0.432 um
     - 70.416 um
   * - starting utilization, 5,354.5 / (70.416 x 146.34)
     - 51.96 %

The width is a multiple of 0.432 um, the least common multiple of the
0.054 um site and the 0.036 and 0.048 um pitches of M3 and M5, so that the
east copies (R0) keep the top's x grid on every layer. The mirrored west
copies keep the sites and the horizontal layers on the grid, while their M1,
M3 and M5 tracks fall half a pitch off the top's. That is harmless, because
M1 to M5 are obstructed over the slice and its pins are on M4; the one
opening, M5 over the 0.24 um pin column, is kept free by the slice itself and
routed by the top on the top's own tracks.

Slice interior
~~~~~~~~~~~~~~

From the spine edge outward (east in an R0 copy) the slice holds the port
registers, input FIFO, steering, queues, arbiter and drain return, then the
four bank pipelines, and the SRAM column of banks 0 to 3 flush with the far
edge. The column is R0 in the slice, so its pins face the spine and the bank
pipelines.

No operation or drain word crosses an SRAM, so the M6 over the column carries
only the slice's supply straps and the top's bands. The column spans
134.4 / 0.064 = 2,100 M6 tracks, of which 1,208 are free of the bands and the
straps. The global route of the placed slice uses none of them for signals
(*First placement of the slice*, Global route).

Spine and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~

Slices route on M2 to M6 and the top on M2 to M7, with M8 and M9 for power at
the top. Along the spine run the link bus from the north (261 wires), the
local gradient and the output to the south (257 and 258), four entry buses of
131 wires and the drain return of 4 x 129. South of the centre a horizontal
cut through the spine meets the dense beats going north (257), the entry buses
of the lower slices (262), their drain return (258), the output going south
(258) and the APB crossings, about 1,085 wires. The 30.24 um spine has 630 M5
and 472 M7 tracks, 1,102 in all, before the power straps, the clock trunk and
the cells' own use of M5. The spine therefore cannot carry the buses alone.
The top uses M7 over the slices, 1,100 tracks over each (70.416 / 0.064), for
the remainder, and the reserved M6 bands to reach the slice ports from the
spine.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - link
   * - south, west of the spine
     - local gradient
   * - south, east of the spine
     - reduced output
   * - south, west end
     - APB and ``pclk``
   * - south, east end
     - ``scan_en``, ``test_mode``, ``scan_in[8]`` and chain 10 (``pclk``)
   * - east edge, in the channel between the slices
     - ``scan_out[8]`` and ``scan_in[9]``: chain 8 runs through the top's
       southern half of registers, chain 9 through the northern half
   * - north, east of the link pins
     - ``scan_out[9]``
   * - beside each slice's scan pins
     - that slice's two chains: chain 0 of the lower slices on the south
       edge and chain 1 of the upper slices on the north edge, next to the
       bus pins; chain 1 of the lower and chain 0 of the upper slices on the
       west or east edge, in the channel between the slices
   * - south, at the spine's centre line (x = 89.856 um)
     - ``clk``
   * - south
     - ``rst_n`` and ``presetn``

Clocking
--------

``clk`` enters at the spine's south end and runs north on M7 to the root
buffer at the middle of the channel between the slices (y = 168.48 um). The H-tree is built by a
script on every run. It branches north and south on M7 for 77.76 um to the
heights of the slice taps (y = 90.72 and 246.24 um), then east and west on M6
for 15.12 um to the taps at the middle of the slices' spine-facing edges
(x = 74.736 and 104.976 um). All four paths from the root are 92.88 um long,
with identical buffers, so the tap arrivals lie within 15 ps at SS. The clock
nets of both levels, from the port to the last tree buffer, have double
spacing at the default width; the nets from the last buffer to the registers
keep the default rule. The plan's double width is not used: M2 to M6 allow
only rectangles, and double-width clock wires left rectangle-only violations
that the slice's detailed router did not clear (*Slice routing*, second run,
in runs/). Double spacing on the register leaves left 25,482 violations after
the first pass (first run).

The top's own registers hang on a tree from the root whose latency is matched
to the arrival at the slice registers, that is the root-to-tap arrival plus
the slice's mean tap-to-register latency from the slice's routed run. The tree
is balanced at SS and checked at FF. The slice's timing view gives that
latency with the block's extracted parasitics for a range of slews at its
clock port (0 to 120 ps), and the top reads it at the slew that its H-tree
gives the taps, about 38 ps at SS; at SS the mean runs from 205.1 ps at a
zero slew to 230.0 ps at 120 ps. Matching only the tap-to-register part
would leave the top's registers about 90 ps early at SS (two BUFx12 stages
from root to tap), which alone would break the skew target.

Below the H-tree, the top's registers are clustered by the tree builder with
at most 30 sinks and 50 um of diameter to a leaf buffer. The builder left
some leaves wider than that, up to 122.5 um of sink half-perimeter, so the
flow splits every register leaf wider than 50 um in two along its longer
side, a copy of the leaf buffer driving the second half, until none is wider.
On the routed database, the final stage moves every leaf buffer that drives
a register more than 45 ps after the mean register arrival at SS to its next
faster threshold flavour, which has the same footprint, and takes a swap
back if it costs setup or hold; sign-off holds the port registers within
50 ps of that mean.

The flow balances the tree twice. After the tree is built it uses the
placement's estimate, and after global route it measures again on the
global route's parasitics and adds delay buffers ahead of the head of the
top's own tree, or ahead of both branches, until the mean of the top's
registers lies within half a buffer's delay of the target. The estimate
misjudges the long H-tree wires against the top's own tree by about 50 ps
(*Top route* in runs/). The global route's parasitics misjudge them too:
balanced on them in top_route_10, the top's registers came out 19.8 ps ahead
of the slices' once extracted, flat (flat_timing_3), because extraction made
the top's own tree 33.6 ps and the path to the slices' registers 16.4 ps
faster. The target after global route is therefore the slices' mean plus a
bias of 17.2 ps, the amount by which the difference moved. Measured again
the same way, extraction moved the difference by 18.0 ps on the signed-off
top (top_route_14 against flat_timing_5) and by 19.1 ps in the run of
make signoff from a clean checkout at 7cb6e77 (*Make signoff from a clean
checkout* in runs/). In both the balance found the top's registers 7.4 to
7.6 ps after the target and added no delay, since it can only add delay;
flat, they came out 6.8 and 5.5 ps after the slices' mean. In the next run of
make signoff (31c16b4), on a different top placement, extraction moved it by
12.2 ps, and in the one after (269aa53), with the top's placement now the
same from run to run, by 14.1 ps: there the balance found the top's
registers 6.3 ps short of the target, within its threshold, and flat they
came out 3.2 ps before the slices' mean. The five measures span 12.2 to
19.1 ps, so the bias is not yet a settled figure.

Hold repair on the top takes the kit's delay cells HB1xp67 to HB4xp67, which
the flow's dont-use list otherwise excludes with the other 0.67-drive cells,
and a second repair with BUFx2 where the delay cells leave hold under the
margin. An HB4xp67 gives about 75 ps at SS for 0.102 um2 against about 27 ps
for 0.073 um2 of BUFx2. With BUFx2 alone, 1,141 hold buffers sat within 10 um
of the south edge beneath the gradient and output ports, the legaliser moved
the repair's wire buffers up to 73 um out of that crowd, and 16 pins missed
the slew limit on the stretched nets (signoff_top_6). Every other repair keeps
the dont-use list, since its buffers drive wires. The repairs on the global
route keep slews 15 % under their limit, since extraction read one net of 96
loads 7 % over it where the global route's parasitics had it under
(signoff_top_8).

.. list-table::
   :header-rows: 1

   * - clock figure
     - target
   * - skew through the hierarchy, all registers of top and slices
     - 100 ps
   * - insertion delay, ``clk`` pin to any register
     - 595 ps
   * - arrival spread over the four slice taps, SS
     - 15 ps

Paths between a slice and the spine stations beside it launch and capture on
different branches of the tree, so their hold is closed at FF with 5 % OCV on
the part of the tree that the two ends do not share. That part lies below the
root. On a hold check the launch branch is derated early and the capture
branch late, so the derate costs 5 % of both unshared branches, up to 10 % of
the 595 ps insertion delay (60 ps) at SS and about 32 ps at FF, where the
buffers are about 0.54 times as slow. That comes on top of the 10 ps hold
uncertainty, and the station paths are planned for it.

Clock gates are ICG cells behind ``rdu_clock_gate``, one per bank pipeline,
one per decoder FIFO and one for the drain return FIFO. Each bank's gate also
stops its SRAM clocks while the bank is idle. The gates' test enable is
``scan_en``, so the gates are open while a pattern shifts, and ``test_mode``
is ORed into every gate's enable, so every register is clocked in a scan
capture cycle.

``pclk`` clocks only the APB registers and the APB side of the crossings at
the south end. It is asynchronous to ``clk``. Every signal between the two
domains passes a toggle handshake through a two-flop ``rdu_sync`` instance
named with the prefix ``u_sync``.

Power
-----

Each slice has M1 and M2 rails and M5 straps over its whole area, every
5.4 um over the logic and every 1.08 um over the SRAM column, clear of the
SRAMs' signal pins (the SRAMs' supply pins are M4 stripes, and with one strap
pair over each SRAM the drop at the SRAMs exceeded 0.5 %). Its M6 straps, within
the slice's two thirds of M6, are the slice's supply pins. The top has rails
and M5 and M6 straps in the spine and margins, and an M8 and M9 mesh over the
whole die that reaches the slices' M6 pins through M7 vias. The top is fed by
bumps on a 50 um pitch over the engine, each given to signoff as several feed
points spread over its pad on the M9 straps.

The specification allows a static drop of 3 % of the supply per rail, 21 mV of
the 0.7 V typical supply at which the drop is checked. The drops of the two
levels add, so the limit is shared out.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - drop at 0.7 V
     - path
   * - slice
     - 0.5 %
     - 3.5 mV
     - from its M6 straps down to the rails
   * - top
     - 2.5 %
     - 17.5 mV
     - from the bumps through M9, M8 and M7 to the slice pins and its own cells

The top takes the larger share because it carries the current of the whole
engine, while a slice is fed from above along every one of its M6 straps and
its current travels only as far as the nearest strap. The engine draws about
74 mW on 179.712 x 328.32 um = 0.0590 mm2, which is 1.3 W/mm2.

.. list-table::
   :header-rows: 1

   * - item
     - power (mW)
   * - SRAMs, 16 x 3 mW
     - 48
   * - flop clock power, about 1 uW per flop for 4 x 4,065 + 9,745 flops
     - 26
   * - total, estimate
     - 74

A recorded ASAP7 grid with one feed point per bump on a 50 um pitch read
2.7 % at 1.6 W/mm2, which scales to about 2.2 % at this density and leaves
little of the top's 2.5 % share. The same grid fed over each pad read 1.3 %,
about 1.1 % here, so each bump is given to signoff as several points spread
over its pad (*RDU design review*, R8).

The SRAM power is the specification's estimate of 3 mW per SRAM, given to
signoff as the macro power. The SRAM Liberty also states 1.345 pJ on each edge
of ``rclk`` and ``wclk``, about 5.4 mW per SRAM at 1 GHz, which signoff would
add on top. The flow therefore gives signoff a run-time copy of that Liberty
without its internal power, made outside the repository by a committed script,
so that each SRAM counts exactly 3 mW.

Resets
------

The effect of each reset and its minimum length are given in *RDU interface*,
Resets. Both resets are asynchronous inputs and every register has a
synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.
Each reset is synchronized by ``rdu_sync`` into every domain that it clears,
and so is asserted and released at clock edges there.

.. list-table::
   :header-rows: 1

   * - domain reset
     - asserted by
   * - core domain of the top and the slices
     - ``rst_n`` or ``presetn``
   * - APB registers
     - ``presetn``
   * - both ends of every crossing, status and counters, but the
       acknowledge synchronizers
     - ``rst_n`` or ``presetn``

The slices take the core reset from the top's synchronizer and register it
again inside. The top holds its credits at 12 and sends nothing to a slice
that is in reset. A ready register (``link_ready``, ``grad_ready``,
``pready``) enters reset one cycle before the logic behind it and leaves reset
no earlier than that logic, so no port takes a transfer at the edge where its
logic enters reset or while that logic is in reset.

The sending end of each crossing loads its word, the configuration word or
the status snapshot with its events, only at an edge that toggles its request
and never while that end is in reset. The reset returns the request toggle to
0, which the far end can take as one more transfer, and the word is then the
one last sent. The acknowledge synchronizers take no reset, so after its reset
an end starts no transfer until the far end has taken or dropped the last
one. Every word that a far end samples is therefore held from its request
toggle until that end has taken it or entered reset, which is the reason for
the crossings' timing exceptions.

``presetn`` resets the core domain and the slices too. If it reset only the
APB side, round control would return to CLEAR while nothing cleared the
slices, and the next round would add onto the old sums. After ``presetn``
``CTRL.ENABLE`` is 0, so no round starts until software enables it.

The minimum length follows from the synchronizers. The first synchronizer
stage may miss the edge at which the reset input falls, the two stages then
take two more edges, and the logic behind a ready register one more, so four
cycles of a clock cover every register of its domain. Both clocks run at
10 ns in scan shift and ``pclk`` always does, so 40 ns is four cycles of the
slowest clock in either mode.

Scan
----

Every flop except the synchronizers' is a scan flop (SDFH). The flops are
swapped and stitched by the project's own odb script, since ``scan_replace``
fails on ASAP7, and the synchronizers are left out by their ``u_sync`` names.
Each slice has two chains and the top has two on ``clk`` and one on ``pclk``.
The top brings each of the eight slice chains to its own port pair, so
``scan_in`` and ``scan_out`` are 11 bits wide (*RDU interface*, Scan). No chain
mixes clocks and none ends on a synchronizer's first stage.

The 4-bank synthesis has 4,065 flops per slice and 9,745 at the top, of
which 182 are on ``pclk`` and 18 are synchronizer flops. A slice chain
then holds about 2,030 flops and a top ``clk`` chain about 4,800, which is
48 us per load at the 100 MHz shift clock.

Implementation targets
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock
     - 1.0 GHz at SS, 0.63 V, 100 C, hold also at FF
   * - APB clock
     - 100 MHz, asynchronous
   * - modes
     - functional, and scan shift with both clocks at 100 MHz
   * - clock uncertainty
     - 30 ps setup, 10 ps hold
   * - on-chip variation
     - 5 %
   * - SLVT cells
     - at most 28 % of cells
   * - hold buffers
     - under 8 % of cell area
   * - static IR drop
     - 3 % per rail, shared as under Power
   * - slice starting utilization
     - 52 %
   * - plain channels between slices
     - at most 12 um
   * - sparse entries per cycle
     - at least 7, at four banks as at eight
   * - merge and drain elements per cycle
     - at least 16 each

The clock targets are listed under Clocking and the port budgets of the top in
*RDU integration*, Ports and budgets.

Size
----

The requirements estimate the slice at about 25,000 cells and 8 SRAMs and the
top at about 17,000 cells of its own. The sizing rule keeps eight banks unless
the 8-bank slice synthesizes to more than 1.5 x 25,000 = 37,500 cells, and
otherwise sets ``BANKS`` to 4, the other count that the design accepts.
The first synthesis gave the 8-bank slice 56,250 standard cells, of which
51,361 are logic cells, 4,887 buffers and 2 ties (run first_synthesis_slice).
Four banks gave 29,519 (run synthesis_4_banks_slice), so ``BANKS`` is 4. The RTL after the bank
queue fix gives 29,677 (run placement_4_banks), the figure in the table below. Logic cells exclude buffers and
ties, as the sign-off size check counts them.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - cells planned in sign-off
     - sign-off size bar, 1.5 x planned
   * - ``rdu_slice``, 8 banks
     - 25,000 cells, 8 SRAMs
     - 51,361 logic cells (56,250 standard cells), 8 SRAMs
     - 50,000
     - 75,000
   * - ``rdu_slice``, 4 banks
     - 25,000 cells, 8 SRAMs
     - 29,677 logic cells (32,486 standard cells), 4 SRAMs
     - 50,000
     - 75,000
   * - ``rdu_top``, own cells
     - 17,000 cells, no SRAM
     - 34,737 logic cells (37,860 standard cells)
     - 34,000
     - 51,000

The 4-bank slice and the top were synthesized at commit a5d2a68 (*First
synthesis*, After the sizing rule). The slice is 19 % above its estimate and
the top about twice its own, but both stay below the sign-off size bar. Two
causes account for most of the difference. Each FP32 adder is about 1,300 to
1,900 cells instead of 1,200, because it has two alignment shifters and a
split rounding path and is mapped for delay. ASAP7 also has neither a flop
with a load enable nor a multiplexer cell, and its only scan flop has an
inverted output, so every register that holds its value costs a feedback
select of several cells per bit. The queues and FIFOs of both levels are
built from such registers.

.. list-table::
   :header-rows: 1

   * - main contributors
     - size
   * - slice adders, 4 banks x 2 lanes
     - 8 x about 1,300 to 1,900 cells
   * - slice input FIFO, 11 rows of 114 bits and the head register
     - about 1,370 flops
   * - slice bank queues, 4 x 4 operations of 41 bits
     - 656 flops
   * - slice flops in all
     - 4,065
   * - top drain return FIFO, 16 x 256 bits
     - 4,096 flops
   * - top decoder FIFOs, 4 x 4 x 128 bits
     - 2,048 flops
   * - top flops in all
     - 9,745

Estimates
---------

The SRAM is an abstract view with a typical-only timing model, so every figure
that rests on it is an estimate:

* the SRAM read, setup and hold times at SS and FF, taken from the typical
  view with signoff's 10 % derate, and hence the slack of every path into and
  out of an SRAM and the 60 ps early SRAM clock,
* the SRAM power of 3 mW each, and with it the engine's power and the static
  IR drop at both levels,
* the SRAM area and blockages, which are those of the LEF abstract (there is no
  SRAM layout, so DRC and LVS see only the abstract).

The cell counts and the slice outline are taken from the first synthesis and
placement, and the top's floorplan follows from the slice outline.

RTL freeze
----------

The RTL of commit 6819afb is frozen. From then on a change to
rtl/ needs a reason from a report, a review or a failing test, given in its
commit message, and coverage runs in CI. At the freeze the bench covered
98.91 % of the top's lines and 98.72 % of its branches, and 98.24 % and
97.83 % of the slice's (``signoff run --only coverage``), with no exclusion;
mutants were caught at 100 % over all modules and 85 % in control logic at the
top (17 of 20) and 28 of 30 and 17 of 20 at the slice (*Mutants and coverage
of the RTL* in runs/).

Release 1.1
-----------

Release 1.1 is deferred and make no longer builds it. Its patches and ECO
stage apply to release 1.0's RTL and routed top and run at commit e654eb0;
release 1.0.1 changed the crossings of that RTL (Resets), so the patches
must be brought onto it before release 1.1 resumes. The rest of this section
describes the ECO as it stands at that commit.

Release 1.1 adds ``ERROR_INFO`` by a functional ECO of release 1.0's routed
top. The slice, its database and its views are release 1.0's. The RTL in rtl/
and the testbench in tb/ stay those of release 1.0, so that make rebuilds
release 1.0 exactly; the RTL and testbench of release 1.1 are a patch in eco/
that make applies to a copy of them. The patched RTL is synthesised by the
unchanged flow and is the reference for the ECO's equivalence check.

Only two registers of release 1.0 change their next state: the APB read
data ``prdata``, where 0x028 now reads ``ERROR_INFO`` and ``ID`` reads version
2, and ``pslverr``, since 0x028 is now mapped. Release 1.0 reads 0 at 0x028,
so the ECO keeps their logic and adds a small read patch
(flow/rdu_top_eco/read_patch.sv) between it and their data inputs. Copying
their new input logic from the patched synthesis instead would leave the old
logic in place without a load, since no start cell may be removed. Every
other new cell is copied from the patched synthesis with its register names.

The new cells are found by cutting the patched synthesis at register outputs
and ports. Every gate in the fan-in of a new register is copied, back to the
registers and ports of the start database, which are joined by name. Where
the patched synthesis kept a gate of release 1.0 (the same instance name and
cell function on inputs that are already joined), the gate of the start
database is used and not copied. The stage stops when an input of a copied
cell finds no net in the start database, and the equivalence check of the
sign-off proves the result against the patched synthesis.

The ECO stage starts from release 1.0's final database, fill included. It
removes the fill cells, places the new cells in free sites next to the logic
that they join, each with two free sites on either side so that its pins stay
reachable between held wires, and none under a pair of M5 supply straps or
within two sites of one, where the via stacks down to the rails hold the M3 and
M4 tracks on every row, while every start cell stays locked in place, and the
final stage fills the gaps again, so fill gives way wherever a new cell goes.
A new cell starts at the mean of the pins that it joins, each pin of a net
of p pins weighing 1/(p-1) so that every net pulls as one, and a new register
counts the pins of its data input's net alone. A start net with more than
300 ps of setup slack at SS at its driver, such as the status crossing's
control nets at the south end, does not pull, so that the new logic sits by
the start nets that are short of time. A start net whose driver has under
50 ps of setup slack drives its new loads through a new buffer beside that
driver, and any other start net with a new load more than 10 um from all of
its start pins through a new buffer at its start pin nearest to them. Each
new register takes, of the leaf buffers of its clock within 40 um of it, at
most four new sinks a leaf, the one whose arrival at SS lies nearest the
latest arrival of the registers that launch into its data input, or the
nearest leaf where none of those is of its clock. The new nets alone are then
repaired electrically and for setup at placement, to a margin of 20 ps, with
every start cell and net marked do-not-touch. A refilled copy of release
1.0's database reads no change in the frozen
comparison. The new registers are scan flops, stitched into a chain of their
own clock behind the nearest
scan flop of that chain, and the new and changed nets are routed alone with
every other net held, by the incremental route of release 1.0. After each
router session its wires are kept, and the next session routes only the nets
of the violations left, with the new cells under a held wire moved (and kept
off the supply straps as at placement), the
held signal nets in a violation released and, where a new net meets a supply
net alone, the signal nets with a pin within 1 um of the spot released too,
eight sessions at most.

Setup and hold are then repaired on the extracted parasitics by the ECO stage
of release 1.0, threshold swaps of start cells and hold buffers on the nets
that it lists, with two differences. It reads the parasitics before the
constraints, so that the port budgets' reference register is picked on real
clock arrivals. Its setup margin is 7.0 ps instead of 2.0 ps, because with the
parasitics read first the release 1.0 database left the stage's swaps at
+2.6 ps at SS, while sign-off read -2.0 ps on ``out_ready`` into the output
skid register (release_1_1 on c6fcaa5), a difference of 4.6 ps, and 2.4 ps is
kept beyond it. The method and its figures are in *Release 1.1* in runs/.

Error information
~~~~~~~~~~~~~~~~~

``ERROR_INFO`` (*RDU interface*, Error information) is release 1.1's only
functional change. Its fields come from the head flit of the link stage, where
the decoder raises the index and peer events, and travel to the APB domain in
the status snapshot beside the event bits.

The link stage keeps the peer of each flit and the field of its first slot
outside the window beside the flit, as it keeps the room check's summary. The
peer is taken from the link pins into three flops beside the input register.
The field {bits 30:29, index} of the first slot outside the window is formed
from the input register's own field bits, bits 16 to 31 of each slot: a slot
is outside where bit 31 is set and its field is ``WINDOW`` (4,096) or more,
which is bit 31 and any of bits 28 to 30, and a one-hot select of the eight
fields, zero where no slot is outside, gives the lowest such slot's field.
Those input register outputs start the room check, with 2.6 ps of setup slack
in release 1.0. The ECO stage therefore drives the new loads of every start
net whose driver has under 50 ps of setup slack at SS through a new buffer
beside that driver, so that the net gains one buffer's pin and a short stub;
on the estimate at placement the room check's worst path lost 6.0 ps to them
(``eco_place_10`` in *Release 1.1* in runs/), which the ECO stage's repair
recovers on the routed database. Two earlier forms of the patch were laid
out and left: with the field formed from the link pins into a register of its
own, the paths from ``link_data`` have 164 ps at SS for the comparisons and
the select, and the first layout read -319.2 ps at placement
(``eco_place_1``); with each slot's masked field registered beside the input
register, 123 more registers on the enable of ``accept`` read -222.6 ps
(``eco_place_2``), and their route did not converge (``eco_route_10``).
The peer and the field are copied into the skid entry with the flit, and the
head's peer and field are selected by two select registers of their own,
copies of the summary's, so that neither the head data select nor the room
check gains a load. An index event carries the head's peer and field, and a
peer event the head's peer.

In the core domain the status crossing keeps the fields of the first event of
each kind since the last snapshot. A pending register of each kind follows
the head's fields in every cycle while the existing pending event bit of that
kind is 0, so that from the edge that takes the first event it holds that
event's fields, and the snapshot takes the pending fields, or the current
cycle's when no event of that kind is pending. The event itself is not a load
enable: it comes from the decoder's room check at the centre of the spine,
and as the enable of the pending registers at the south end it missed setup
at SS by 443 ps. The snapshot is 21 bits wider and crosses as before: it is loaded
only while no transfer is in flight and read in the APB domain only at the
edge where the request toggle arrives, so the new bits belong to the existing
qualified crossing and need no synchronizer of their own. A core reset forces
the crossing idle while the APB side may still take the transfer in flight,
so the new snapshot bits do not load during a core reset.

In the APB domain each part of ``ERROR_INFO`` holds while its ERROR bit is set
and not being cleared, and otherwise loads the snapshot's fields at every
arrival. A part reads as 0 while its ERROR bit is 0. The part's load select is
thus of the APB domain alone, and the fields are those of the snapshot whose
event set the bit, even when an event bit changes under a core reset at the
arrival edge and only the ERROR flop takes it. This gives the taking, holding
and clearing of the manual, with the event winning over a clear at the same
edge.

.. list-table::
   :header-rows: 1

   * - registers
     - domain
     - flops
   * - peer beside the input register
     - ``clk``
     - 3
   * - peer and first outside field of both skid entries
     - ``clk``
     - 36
   * - copies of the summary's two select registers
     - ``clk``
     - 2
   * - pending index fields and peer, pending drop peer
     - ``clk``
     - 21
   * - snapshot of the same
     - ``clk``
     - 21
   * - ``ERROR_INFO``
     - ``pclk``
     - 21

``ID`` reads version 2.
