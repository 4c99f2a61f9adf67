Mutants and coverage of the RTL
===============================

``signoff run --only mutants`` on both levels and ``--only coverage`` on the
top, on the RTL of commit 1eb3ba9 with the eleven bench runs. Both bars pass.

.. list-table::
   :header-rows: 1

   * - level
     - over all modules
     - in control logic
     - bar
   * - ``rdu_top``
     - 30 of 30
     - 18 of 20
     - 26 of 30, 14 of 20
   * - ``rdu_slice``
     - 28 of 30
     - 17 of 20
     - 26 of 30, 14 of 20

The first slice run caught 22 of 30, below the bar. The survivors were
answered with new cases in ``+test=stalls`` (each slice loaded in turn onto
one bank) and ``+test=arith`` (every arithmetic case at one element of every
slice, lane and bank), which raised it to 28.

Survivors that remain, and why no test through the ports reaches them:

- ``rdu_entry_mux.sv:81``, idle counter bit stuck at 1. The counter runs 0, 3,
  2 instead of 0, 1, 2, and the slice still counts as empty after exactly two
  cycles.
- ``rdu_bank_pipe.sv:179`` (``a2_valid``) and ``:113`` (``read_valid``), reset
  removed. The stage before each is reset and the bank clock runs during
  reset, so a reset of the specified minimum length clears both flops on its
  second cycle.
- ``rdu_bank_arbiter.sv:66`` and ``:76``, the denial logic of the arbiter's
  second pass. With four banks there are never more than four requests for
  four grants, so the first pass always serves.
- ``rdu_bank_queue.sv:114``, ticket match stuck at 1 in bank 0. A drain pair
  needs the turn of both banks, and bank 1's correct match hides the fault.

Coverage of the top: 98.86 % of lines (693 of 701) and 98.65 % of branches
(292 of 296). The uncovered lines are the arbiter's denial lines above and
the gradient stage's skid entry, which only fills when credits run out during
MERGE and they never do.

At the RTL freeze (6819afb)
---------------------------

The top's RTL changed after the runs above (the link stage's head summary,
``link_ready`` and ``grad_ready`` from registers, a registered
``entries_taken``; *Top timing* in runs/). ``signoff run --only
coverage,mutants`` on the top at 6819afb: lines 98.91 %, branches 98.72 %,
mutants 100 % over all modules and 85 % (17 of 20) in control logic. The three
control survivors are of the kinds listed above::

   survivor 91 (control): rtl/rdu_entry_mux.sv:81: bit 1 of the value after 'idle_cycles <= idle_cycles + 2'd1;' stuck at 1
   survivor 104 (control): rtl/rdu_bank_arbiter.sv:42: u_slice0.u_arbiter.ready[2] stuck at 0
   survivor 108 (control): rtl/rdu_bank_pipe.sv:179: u_slice1.reset stuck at 0 as the condition of 'a2_valid <= 1'b0;'

The first is the idle counter's equivalent sequence, the third the reset
removal that the stage before covers, and the second lies in the arbiter's
second pass, which four banks never need. The slice's RTL and the bench have
not changed since 1eb3ba9; its coverage at the freeze is 98.24 % of lines and
97.83 % of branches. Coverage of both levels runs in CI from the freeze on.

Release 1.1
-----------

Release 1.1's bench is release 1.0's with eco/02_error_info_tb.patch, and its
RTL is release 1.0's with eco/01_error_info_rtl.patch, both applied by
``make src-eco``. The bench gains ``+test=error_info``, whose case
(tests/cases/error_info_*) carries the ERROR_INFO word that the model gives
for each round, and the ``apb`` run expects ID version 2 and a read-only
register at 0x028. The runs below are ``signoff run signoff/rdu_top_eco.toml``
with ``--only lock,design,bench``, ``--only coverage`` and ``--only mutants``,
each with its own output folder, on commit 5e23b4b. They were run again on
d80388e, after the ECO stages were merged, in the folders ``so6_bench``,
``so6_cov`` and ``so6_mut``. The RTL and bench are the same there, and so are
the figures and the draw (its mutants.csv matches that of ``so3_mut`` byte
for byte), except that the twelve runs took 10.5 s together with four jobs sharing their cores, the
longest ``reset_core`` at 2.6 s.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 of 12 runs pass, 3.9 s together; ``error_info`` simulates 60 us
       in 0.8 s
   * - coverage
     - 99.00 % of lines (794 of 802), 98.86 % of branches (346 of 350); the
       uncovered points are release 1.0's (the arbiter's second pass and the
       gradient stage's skid entry), none in the five files of the patch
   * - mutants
     - 30 of 30 over all modules, 17 of 20 in control logic (3 proved
       equivalent)
   * - mutants, ``--seed 2``
     - 24 of 30 over all modules, below the bar's 26, and 18 of 20 in
       control logic; a second draw, not sign-off's
   * - gatesim, ``--only gatesim``
     - every run passes on the patched synthesis (``make synth-eco``) from
       three random starts and from all ones; the final netlist is missing

After the RTL patch was changed to register each slot's masked field
beside the input register (*Release 1.1* in runs/), the three runs were
repeated on the working tree of 5485224 with that patch, which bb51d71
commits (``dev_eco_function_2``, ``dev_eco_coverage_2``,
``dev_eco_mutants_2``): the bench's 16 items pass, coverage reads 99.01 % of
lines and 98.86 % of branches with the same four uncovered points in release
1.0's files, and mutants 30 of 30 and 17 of 20 in control logic with the
same three survivors (516 s at four jobs). The ``--seed 2`` draw and
gatesim were not run again on it.

With the present RTL patch, which forms the first outside field from the
input register's field bits by a one-hot select, coverage and mutants were
run again in a second work tree of ebeccb2 with that patch, which bb26d3d
commits (``dev_eco_coverage_3``, ``dev_eco_mutants_3``): coverage reads
99.01 % of lines and 98.85 % of branches with the same four uncovered points
in release 1.0's files, none in the patched lines, and mutants 30 of 30 and
18 of 20 in control logic (618 s at three jobs), the survivors 91 and 109
below; 105 was caught in that draw.

The control survivors of the sign-off draw are those of the RTL freeze
above::

   survivor 91 (control): rtl/rdu_entry_mux.sv:81: bit 1 of the value after 'idle_cycles <= idle_cycles + 2'd1;' stuck at 1 in 'idle_cycles <= 2'd0;'
   survivor 105 (control): rtl/rdu_bank_arbiter.sv:42: u_slice0.u_arbiter.ready[2] stuck at 0 in 'head_turn[b] & head_turn[b ^ 1] & ready[b ^ 1]'
   survivor 109 (control): rtl/rdu_bank_pipe.sv:179: u_slice1.reset stuck at 0 as the condition of 'a2_valid <= 1'b0;'

Release 1.0's own draw held only two of them, hence its 18 of 20. Survivor
105 changes no output in any state. A bank's head can be at its turn only when
it is a drain, and a pair whose heads are both drains is granted on the
request of its even bank, so the odd bank's drain term is read only when the
even bank's head is no drain, and its turn is then 0 anyway.

Survivors 91 and 109 change no output either, so no test through the ports
can catch them and the bench patch was left as it was. Each is worked through
below, then confirmed by a check on sign-off's own mutated netlist.

Survivor 91 sits on the increment of the idle counter of spine station 3.
While the slice is idle and no credit returns, the counter loads its
incremented value with bit 1 forced to 1, so from reset it runs 0, 3, 2 where
the RTL runs 0, 1, 2, and 2 holds in both. A credit return or a busy slice
loads 0 in both. States 1 and 3 pair up: each goes to 2 when the slice stays
idle and to 0 otherwise, and ``quiet`` is 0 in both because it needs the
count at 2. ``quiet`` is the only output that reads the counter, so the entry
mux gives the same outputs in every cycle after its first reset, for any
inputs. An SBY proof (smtbmc with z3, k-induction to depth 8) on a miter of
``rdu_entry_mux`` and a copy carrying the mutation, with free inputs and every
output compared after the first reset, passes. The same miter with bit 0
forced instead fails at step 3 on ``quiet``. Neither file is committed.

Survivor 109 removes the reset of ``a2_valid`` in bank 0 of slice 1, so on a
reset edge the flop loads ``a1_valid`` instead of 0. It differs only in the
cycle after the slice's first reset edge, and only when an update stood in A1.
That same edge resets ``a1_valid`` and sets ``clearing`` in the clear
sequencer, so on the next edge ``a2_valid`` loads 0 with or without its reset.
In the one cycle between, ``a2_valid`` reaches three places:

- ``busy``, which enters ``slice_idle`` together with ``~clearing``, so the
  slice reports not idle either way.
- The in-flight compare of stage R, whose result enters A1 while
  ``read_valid`` is already reset, so no add uses it.
- ``write_valid``, ``write_drain`` and ``overflow`` of stage W, which the
  slice's second reset edge resets.

The slice's reset is the top's ``core_reset`` registered in the station and
again in the slice, so it lasts as long as ``core_reset``. A reset input at
the specified minimum of four clock cycles gives ``core_reset`` at least
three, even when the first synchronizer stage misses the falling edge. Only a
one-cycle reset would let stage W load a drain or an overflow from the kept
``a2_valid``, and the specification allows none.

The check for both is a comparison of port traces. A monitor bound into the
bench of sign-off's mutant run (its mutated netlist, seed and 1 ns period)
writes every change of ``rdu_top``'s outputs at each ``clk`` and ``pclk``
edge, for all twelve runs, with mutant 91, mutant 109 and with none. Both
mutated states are reached, and the traces match byte for byte:

.. list-table::
   :header-rows: 1

   * - mutant
     - state reached
     - output traces
   * - 91
     - counter at 3 in 4 to 152 cycles per run
     - same as without a mutant in all 12 runs
   * - 109
     - ``a2_valid`` kept over a reset edge 6 times in ``reset_core`` and
       ``reset_apb`` and 7 times in ``reset_both`` (the first reset
       included), once in every other run
     - same as without a mutant in all 12 runs

The monitor was seen to tell mutants apart: the traces of caught mutants 0 and
1 differ from the trace without a mutant in ``workload`` and ``reset_core``,
and those of mutant 108, which sign-off proved equivalent, do not. With
``rst_n`` forced low over one, two or three clock edges in ``workload`` (below
the minimum, while slice 1 bank 0 held an update in A1 during ACCUMULATE) the
traces of 109 still matched, because the entry in A1 was neither a drain nor
an overflow. That case was not set up, and the monitor is not committed.

In the ``--seed 2`` draw before 5e23b4b, 17 of 20 control mutants were
caught. One survivor was in logic that ERROR_INFO reads::

   survivor 103 (control): rtl/rdu_link_stage.sv:271: bit 0 of 'skid_outside[skid_write] <= input_outside' stuck at 1 as the condition of 'skid_outside[skid_write] <= input_outside'

Skid entry 0 then takes the outside bit of every skid load, so an entry 0 at
the head of a backed-up link stage can lose its index event or raise one for
an in-window flit. In the case of that time, the first index event of every
round came from the input register or from an entry whose bit was still
right, and later events only meet a bit that is already set. Three rounds
were added with the link backed up on one bank and the first events of each
kind at other places, and the mutant now fails::

   MISS at 9883.2 ns: ERROR_INFO after round 6: register 028 reads 03050000, expected 03061f00

The other survivors of that draw are release 1.0's logic (adder, gradient
stage, entry mux, ``STALL_COUNT`` bit 16, the return FIFO's clock gate in scan
mode) and one mutant of the new outside check that cannot change it: bit 5 of
a slot's field stuck at 0 in the compare against ``WINDOW``, which reads bits
14 to 12 alone.

The new run was seen to fail in these cases, none of them committed:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=error_info``
   * - release 1.0 (no ERROR_INFO)
     - 20 misses, the first ``read of 028 ends with pslverr``; ``apb``
       fails on ID 0x52440104
   * - patched, an ERROR_INFO part that loads only while its ERROR bit is 0
     - 1 miss, at the edge where the clear meets the event:
       ``write 0 edges from the event's arrival: ERROR 00000001 ERROR_INFO
       00011234, expected 00000001 and 00046b5a``
   * - patched, mutant 103 above
     - 6 misses, from round 6

The control figure stays at 17 of 20 in sign-off's draw, below release
1.0's 18 of 20, the bar set for release 1.1. All three survivors change no
output, but sign-off's own proof does not show it, so it counts them as
survivors. Release 1.0's draw held two of them, and release 1.1's draw holds
105 as well. This stays open.

Not run here: the bench on the ECO's final netlist, since the ECO stage has
not yet written a final database (gatesim ends in error on
``files.odb``), and the lock check, which reads N/A from a worktree without
the locked files beside it.
