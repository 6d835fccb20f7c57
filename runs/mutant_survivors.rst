Mutant survivors
================

The mutants check leaves three survivors in the partition's control logic
(90, 99, 100) and three at the top (0, 3, 95). With the bench of commit
cde00a8 and the RTL of commit 283d9ce, the CI rehearsal ci-9bf429f
(``.ci/run`` on a fresh clone of 9bf429f with an empty HOME) gives in the
partition 30 of 30 and 17 of 20 and the top 28 of 30 and 19 of 20. Every
count is above the specification's 85% and 70%. The repaired RTL moved the
draw: 99 and 100 are the earlier 97 and 98 in other banks and places, 3 and
95 the earlier 2 and 94, and the earlier 108 is caught now. Survivor 93,
which the repaired RTL brought, is caught since commit cde00a8 by a longer
refill in ``queue_full``. The survivors stay open, and each is listed here
with its study.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no port shows it
     - Directed test
     - Proof
   * - 0
     - partition 3 marked arrived in the first cycle after reset
     - the four partitions leave reset together and rank with a fixed
       latency, so their first lists arrive in the same cycle, before the
       builder reaches partition 3
     - ``reset_press``, survives
     - none
   * - 3
     - one queue place's clock gate on the inverted clock
     - the place loads half a cycle early with the same data, only while free
     - none
     - none
   * - 95
     - update issue allowed during the reset sweep
     - no record reaches a bank queue during the sweep, since the last record
       leaving a lane reaches the partition in the cycle its reset is sampled
     - ``reset_press``, survives
     - none
   * - 90
     - bank 10's macro write enable stuck at 1
     - each read also writes the word it reads, but every read word is
       written back two edges later, and the one earlier read of the same
       word is forwarded
     - ``reset_press`` bank probe, survives
     - not closed
   * - 93
     - bank 12's free count with bit 2 inverted in the cycles that commit
       no beat
     - from an empty queue the count reads 4 too many, so a beat could
       overwrite a held place only when more than four of the eight places
       hold updates. The plain queue behind the places takes one update a
       cycle, so the places fill only once the bank holds more than 12
       updates. The refill of ``queue_full`` loaded two banks at a time with
       12 updates each, and the other full bank held each beat back, which
       hid the wrong count.
     - ``queue_full`` now refills one bank at a time with as many updates
       as the places and the plain queue hold (16 at 16 banks). With the
       mutant on, in the mutant netlist of signoff-clean-9, it fails with
       25 errors, the first being path 12 missing from leaf 82's list in
       window 82, and it passes with no mutant on.
     - none
   * - 99, 100
     - a queue place loads while no beat waits, or while it is not valid
     - only free places reload
     - none
     - proved by induction on one counter bank with ``scan_en`` low, with
       the merge's invariants proved as a lemma

The bench run ``reset_press`` holds a record on every lane in every cycle
from a core reset to the first credit (2,216 records), all for the sources
that the first windows rank, with a minimum total of 1, so that one counted
record would be listed. A lookup waits through the reset and is taken in the
first ready cycle, and every lane sends in the first cycle its credit allows.
It then reads bank 10 with updates from three to fifteen edges before the
ranker's read pair and from four edges after it, as close to the pair as the
port schedule allows. The commit message of c54b0c1 says that no write-back
falls between these reads, which overstates it: every read is still written
back two edges later. The run passes on the RTL and fails with 183 errors
when the model also counts the pressed records.

The proofs are ``make formal`` (``tests/formal/``). A Yosys pass of the
project's own loads the committed RTL, models each clock gate as a load
enable on its registers, joins the reads of both copies' macros to one free
input and checks that the macro pins stay equal, and applies the mutation to
the second copy. The proofs start from all-zero registers, as the check's
own do, and the bank proof leaves the rank and sweep inputs free. Each proof
file has a control run on a bad input (place 3's load inverted, a broken
merge invariant, a broken capture, stage and output claim) that must end in a
counterexample, and a run that times out fails.

.. list-table::
   :header-rows: 1

   * - Run
     - Claim
     - Result (run formal-1, commit 6a45f54, 11 passed and 0 failed in 20 minutes; the three bank
       runs again as formal-2 on the RTL of commit 283d9ce)
   * - ``bank:place3``, ``bank:place4``
     - survivors 99 and 100 (97 and 98 of the earlier draw) change no macro
       pin of the bank, with ``scan_en`` low
     - both proved (258 s and 440 s, on the RTL of commit 283d9ce)
   * - ``merge:lemma``
     - the merge's invariants that the bank proofs assume
     - proved (699 s)
   * - ``ranker:capture``, ``ranker:stages``, ``ranker:outputs``
     - the earlier survivor 108 changes no output with ``scan_en`` low
     - all three proved (2, 16 and 46 s)
   * - the five control runs
     - each ends in a counterexample
     - each ended in a counterexample, as it must

An earlier study ran each mutated netlist in lockstep beside the design; its
harness read the check's own netlists from a sign-off output folder and is
not committed, so its results are not claimed here.
