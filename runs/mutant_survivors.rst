Mutant survivors after signoff-part-6 and signoff-top-9
=======================================================

The mutants check leaves four control-logic survivors in the partition
(90, 97, 98, 108) and three at the top (0, 2, 94). Each was studied for a
port-level test. None was found, the bench is unchanged, and all seven stay
survivors. A rerun of the check on the unchanged bench (``--only
design,bench,coverage,mutants``) gave the same survivors and the same counts:
30 of 30 and 16 of 20 in the partition, 28 of 30 and 19 of 20 at the top.

Each of the check's own mutated netlists was run in lockstep beside the true
design inside the bench, over all 11 runs, with every output compared on every
clock edge, valid or not. The partition's four differ only in the first
half-cycle, before the first reset, and the top's three not at all. With no
mutant there was no difference, and a caught mutant gave 8 to 104.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no port shows it
     - Formal result
   * - 90
     - bank 10's macro write enable stuck at 1
     - each read also writes stale data, but every read word is written back
       two edges later, and the one read that could see the stale word is
       forwarded
     - no answer within 30 minutes
   * - 97, 98
     - a queue place loads while no beat waits, or while it is not valid
     - only free places reload
     - proved by induction on one counter bank, with the merge's invariants
       proved separately
   * - 108
     - the ranker's capture enable always on
     - idle captures hold total 0, which is never listed
     - proved by induction with ``scan_en`` low; with it free, the induction
       did not close
   * - 0
     - partition 3 marked arrived in the first cycle after reset
     - the partitions' first lists arrive together, before the builder
       reaches partition 3
     - not attempted
   * - 2
     - one queue place's clock gate on the inverted clock
     - the place loads half a cycle early with the same data, only while free
     - not attempted
   * - 94
     - update issue allowed during the reset sweep
     - no record reaches a partition during its sweep
     - not attempted

The lockstep harnesses and the proofs ran on copies outside the repository,
in which each clock-gated register was modelled as a register with a load
enable. They are not committed, so the formal results above cannot be rebuilt
from the repository and do not count as proof in the check. The survivors
stay open.
