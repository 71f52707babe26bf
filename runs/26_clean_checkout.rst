.. ============================================================================
.. 26_clean_checkout.rst
.. Record of releases 1.2.1 to 1.5.1 signed off from empty build folders
.. ============================================================================

==============================================================
Releases 1.2.1 to 1.5.1: sign-off from empty build folders
==============================================================

1. Checks
=========

Each release's part of ``make signoff`` (``make signoff-1.2.1`` and its like) builds its start database and ECO
database, runs the whole sign-off of its configuration and then its chain of own checks (``make ps1-checks-1.2``
and its like). The chain checks the release's own edit table (``make ps1-edits-check-1.2`` and its like), which
builds that release's start database, writes its table again and compares; ``make ps1-edits-check`` runs all four.
The check fails on a bad input: with one spare's name changed in the committed table of 1.3, ``make
ps1-edits-check-1.3`` stopped on the ``diff`` of that line. The chains, the parts and ``make signoff`` end with a
line that names the parts that failed, or says that all passed. The checks of bad inputs print the lines they must
find marked ``expected of the bad input:``.

2. Runs
=======

Each run below was made in a fresh clone with an empty build folder of its own, at 8 threads, on one machine of 15
cores and 47 GB, side by side with the others. The clones had no folder of locked limits beside them, so sign-off
marked its lock check not applicable there; ``signoff lock`` in the working checkout gave LOCK PASS on the same day.
A whole sign-off run here passes 30 checks and marks lock, rebuilt, levels and faults not applicable; its record
check compares the run's main figures with the configuration's rows of ``runs/signoff.csv``, and passed in every run
below, so setup, hold, drop and power are those of ``runs/25_ps1.rst``.

====  =========================================  ========  ===================================================
Run   Command                                    Commit    Result
====  =========================================  ========  ===================================================
C1    ``make signoff-1.2.1``                     0e0cd64   SIGNOFF PASS, 30 checks; the chain failed in
                                                           ``ps1-edits-check`` alone, on the missing
                                                           ``final.def`` of 1.3; make exit 2
C2    ``make signoff-1.5.1``                     0e0cd64   SIGNOFF PASS, 30 checks; the chain failed in
                                                           ``ps1-edits-check`` alone, on the missing
                                                           ``final.def`` of 1.2; make exit 2
C3    ``make ps1-1.3``                           0e0cd64   1.3 and 1.3.1 built
C3    ``make signoff-1.3.1``                     3a28d9d   sign-off run killed for memory (below); every own
                                                           check passed; make exit 2 on the sign-off part
C3    ``signoff run`` of ``dpd_adapt_150_ps1``   3a28d9d   SIGNOFF PASS, 30 checks
C4    ``make ps1-1.4``                           0e0cd64   1.4 and 1.4.1 built
C4    ``make signoff-1.4.1``                     3a28d9d   SIGNOFF PASS, 30 checks; every own check passed;
                                                           ``signoff-1.4.1: PASS``, make exit 0
C1    ``make ps1-checks-1.2``                    fb4fbbb   every own check passed, make exit 0
C2    ``make ps1-checks-1.5``                    fb4fbbb   every own check passed, make exit 0
====  =========================================  ========  ===================================================

Runs C3 and C4 continued in the build folders that ``make ps1-1.3`` and ``make ps1-1.4`` had filled, and the later
commands of C1 and C2 in theirs. The commits between 0e0cd64 and fb4fbbb change the make targets of the own checks,
two check scripts' printed lines and no input of a build or of a sign-off run, so nothing was built again. Between
3a28d9d and fb4fbbb only ``capture-window-bad`` changed, which runs in the chain of 1.5.1 alone.

The first sign-off run of C3 ran beside those of C1 and C2, and the kernel's out-of-memory killer stopped its main
process; each sign-off run held about 6 GB in its main process and about 3 GB in each of its routing and DRC
workers. It was run again beside the chains of C1 and C2 and, in its last part, the sign-off run of C4.

Every start database and ECO database was rebuilt byte for byte (``final.def`` SHA-256):

=======  ======================  ======================
Release  Start database          ECO database
=======  ======================  ======================
1.1      1bde775a7bf7fc31...     --
1.2      b6ace8ef80d735dc...     --
1.2.1    b6ace8ef80d735dc...     68cb0dba2f2c49e7...
1.3.1    a7120f10bb9f4327...     ae509340dc24e417...
1.4.1    a61cd4445fa50e40...     d2ebe3de45838fbc...
1.5.1    45da0f753e5616f3...     2d833661bb9bfca9...
=======  ======================  ======================

``.ci/run`` with an empty home folder in a fresh clone of commit fb4fbbb passed in 1,019 s, beside the last
command of C2.

3. Not run
==========

- ``make signoff`` as one command from a clean checkout, which runs the four parts above one after the other. Here
  ``make signoff-1.2.1`` took 73 min and ``make signoff-1.5.1`` 113 min from an empty build folder, side by side
  with the other runs. Each part ran from an empty build folder of its own, so none could lean on another
  release's products.
- The chains of 1.3.1 and 1.4.1 at commit 0e0cd64: that their edit table check failed there as well is reasoned
  from the target, not seen in a run.
