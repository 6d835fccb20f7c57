Release 1.0.1
=============

Release 1.0.1 of Yaupon-PFR closes the two shift-mode items that release
1.0 left to estimates: the partition's drop over its 2 ns shift slot, and
the hold of group 4's clock select against group 4's own pulse. The RTL is
unchanged (frozen at commit d107ac9), and both GDS files are byte-identical
to release 1.0 (partition ``4b15dbbb``, top ``f4db7bde``). Its figures come
from one clean run of ``make signoff`` from an empty build, run
signoff-clean-5 at commit 44ff9f3 (``runs/signoff_clean.rst``).

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Files
     - Result
   * - The partition's shift slot is taken by sign-off in a power mode of
       its own, ``shift_slot``, whose clock pulses every 2 ns, with the
       bench's ``shift_fill`` run pulsing group 0 at that rate
       (``+shift_slot``)
     - ``constraints/pfr_part_shift_slot.sdc``,
       ``signoff/power/pfr_part_shift_slot.toml``, ``tb/pfr_tb.sv``
     - 67.55 mW, 0.171% against 0.6%, 0.8% and 1.7% under the release 1.0
       bound (``runs/shift_slot.rst``)
   * - The top's shift slots 0 to 3 count each partition at the slot run's
       67.55 mW
     - ``signoff/power/pfr_top_shift_g0.toml`` to ``g3``
     - 0.687% VDD, 0.617% VSS against 1.8%
   * - The frame bound becomes a cross-check that also holds the top's
       partition load to the slot run
     - ``scripts/shift_slot_load.py``, ``signoff.mk``
     - run and printed by ``make signoff``
   * - Group 4's clock select is timed against its own pulse fall, with a
       hold multicycle of -1 on that multiplexer
     - ``constraints/pfr_top_shift.sdc``, ``constraints/pfr_top_flow.sdc``
     - +230.1 ps at FF, +413.8 ps at SS, in place of an estimate
       (``runs/shift_hold.rst``)
   * - Flat timing reports and judges that pair
     - ``scripts/flat_timing.tcl``, ``scripts/judge_flat.py``
     - passes at SS and FF
   * - ``make signoff`` runs three steps side by side and starts the whole
       runs first
     - ``signoff.mk``
     - four steps ran out of memory once (signoff-clean-3)
   * - The committed chain view is renewed, since its header hashes the
       top's shift constraints
     - ``views/pfr_top.chains.txt``
     - chains unchanged

Sign-off state
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole sign-off (signoff-clean-5)
     - Release bars (signoff-clean-5)
   * - ``pfr_part``
     - SIGNOFF PASS, 29 checks passed (record written, not compared)
     - SIGNOFF PASS, 30 checks passed
   * - ``pfr_top``
     - SIGNOFF PASS, 30 checks passed (record written, not compared)
     - SIGNOFF PASS, 31 checks passed

``signoff/pending`` is empty: nothing is open at the release commit. Every
project check of the run passed, and the README's target table gives the
figures. The run recorded its figures in ``runs/signoff.csv``
(``--record``), since the top's exception counts moved with the new
multicycle.

Weaknesses that pass their checks stay listed in ``runs/signoff_clean.rst``
and ``runs/mutant_survivors.rst``: the surviving mutants and the flat hold
margin at FF.
