Crossings under reset
=====================

In release 1.0 the core reset held the status crossing's ``send_toggle`` and
its acknowledge synchronizer at 0, so ``idle`` read 1 for the whole reset and
the snapshot and its event bits loaded the reset state at every ``clk`` edge
of it. The APB end of the crossing enters reset 2 to 4 ``pclk`` cycles after
``rst_n`` falls, and until then it can take the request toggle launched before
the reset, or the one that the reset of ``send_toggle`` makes, while the bits
that it samples change. In the configuration crossing the APB end's reset
forced ``start`` and reloaded the configuration word in the same way. A
two-state simulation cannot show the mixed values that follow, so the fix
(e3b212a, design review R23) comes with assertions that see the cause.

Fix
---

- ``rdu_status_cdc``: the snapshot and its event bits load when ``idle`` is 1
  and the core reset is low; the acknowledge synchronizer takes no reset.
- ``rdu_config_cdc``: the configuration word loads when ``start`` is 1 and
  the APB end's reset is low; the acknowledge synchronizer takes no reset.
- Assertions, which synthesis drops with their registers: the snapshot and
  events that the APB end takes equal those that the last request toggle
  launched; the configuration word changes only at a ``pclk`` edge that
  toggles the request outside the reset.

The top's netlist keeps its 9,785 flops; the assertions' registers are gone
after synthesis.

Checks on the bench
-------------------

The assertions were run on a copy of the RTL with release 1.0's load
conditions and acknowledge resets put back (run ``crossing_prefix``, the
sign-off bench's Verilator command on that copy, ``+verilator+seed+1``):

.. list-table::
   :header-rows: 1

   * - RTL copy
     - run
     - result
   * - both crossings as in release 1.0
     - every run tried (``reset_core``, ``reset_apb``, ``reset_both``,
       ``errors``)
     - fails at 32 ns, in the power-up reset: ``configuration crossing: the
       word changed without a request toggle or in the reset``
   * - status crossing as in release 1.0, configuration crossing fixed
     - ``reset_core``
     - fails at 302 ns: ``status crossing: the snapshot changed between its
       request toggle and the apb side``
   * - the same
     - ``reset_apb``, ``reset_both``
     - fail at 272 ns with the same message
   * - the same
     - ``errors``, ``workload``
     - pass (no reset after power-up)
   * - the fixed RTL
     - the eleven runs (``signoff run --only lock,design,bench``)
     - 15 of 15 items pass

The reset runs already sweep reset edges over a status transfer: 75 pulses of
``rst_n`` or ``presetn`` at steps of 0.7 ns against ``pclk``
(``crossing_sweep``), besides eight reset scenarios in each phase and pulses
over every port.

On the fixed RTL, coverage reads 98.97 % of the top's lines and 98.80 % of
its branches (``crossing_coverage``, against 98.95 % and 98.77 % in release
1.0), every new line and branch covered.
Mutants of the fixed RTL are caught as in release 1.0
(``crossing_mutants``): 30 of 30 over all modules and 18 of 20 in control
logic, with the same two survivors (91 in ``rdu_entry_mux``, 109 in
``rdu_bank_pipe``, *Mutants and coverage of the RTL*). The four-state
simulation after reset passes on the fixed RTL (``crossing_fourstate``), the
acknowledge synchronizers, which no reset clears, included.
