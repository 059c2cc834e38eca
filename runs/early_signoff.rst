Early sign-off on the placed levels
===================================

We ran ``signoff run signoff/vma_bank.toml --early build/vma_bank/3_4_placed.odb``
and ``signoff run signoff/vma.toml --early build/vma/3_4_placed.odb``. Both
read the committed SDC in the func and shift modes, with ideal clocks and no
parasitics.

.. list-table::
   :header-rows: 1

   * - level
     - lock
     - placement (taps)
     - constrained
     - exceptions
     - sdc
   * - ``vma_bank``
     - pass
     - pass
     - pass, 19 items
     - pass, 3 items
     - fail, 16 of 20
   * - ``vma``
     - pass
     - pass
     - pass, 19 items
     - pass, 3 items
     - fail, 13 of 21

Every sdc item that fails is of one kind: a port that the SDC constrains in
a mode for which no ``[[timing.port]]`` entry gives a budget, driver or load.

- In the bank, every port but the scan ports in shift (``no [[timing.port]]
  gives input_ns (the SDC has [0, 4] ns as written at SS)``).
- In the top, the scan ports in func (``the SDC has [0, 0.3772] ns``), the
  drivers of ``clk``, ``clk_reg``, ``rst_n``, ``reg_rst_n`` and ``scan_en``
  in func, and every functional port in shift.

With those entries added in scratch copies of the two configurations (a
``*`` entry for shift at 4.0 ns with BUFx2_ASAP7_75t_R and 5 fF, a
``scan_*`` entry for func at 0.3772 ns, and driver entries for the clocks and
resets), both levels gave ``SIGNOFF PARTIAL`` with lock, placement,
constrained, exceptions and sdc passed. The copies are not committed.

The first top run also failed ``no_help/func: clk_reg: a source latency on
a generated clock replaces the measured one``. The SDC now adds the 30 ps
window of ``clk_reg`` at the ports to the uncertainty between ``clk`` and
``clk_reg`` (58 ps setup, 38 ps hold), and that item passes. The same run
found eight return-tree registers (``u_egress_l.column_rsvd[*]``,
``u_egress_r.column_rsvd[*]``) unconstrained, because the bank's view has no
arc to its tied-off ``po_rsvd`` and ``pi_rsvd``. The SDC holds those bank
pins at 0 by case analysis until the late kill drives them.

The early run judges no slack, no clock latency and no reference pin, and the
scan chains are not stitched yet.
