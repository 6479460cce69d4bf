===================================================================
Run 21: release 1.2's equivalence row tried again with signoff 1.6d
===================================================================

1. Setup
========

Run 21 is one ``make signoff`` started at 21:42:25 UTC in a fresh clone of
commit 63daba1 with an empty build folder, to try release 1.2's 'tool:' row
in ``tb/pending`` (``equiv`` on the 32 CRC state registers) again with the
sign-off command installed now, signoff 1.6d. Releases 1.1 and 1.2 have the
same stage inputs at that commit as in run 12 (``scripts/release_inputs.sh``
gives the same 16 hashes at 45ea35b and 63daba1). It ran beside run 20's
last minutes, CI and the testbench runs of the RTL mends, so its stage times
are not a figure of the target.

2. Result
=========

Release 1.1's database and release 1.2's counter clear ECO were rebuilt by
the target's own stages (release 1.1's final database at 23:51, the ECO's
final database at 00:12). ``signoff run signoff/vendace_mrl_counter_clear.toml
--only equiv`` on that database, with an output folder of its own, took 3
minutes 55 seconds and gave the same result as run 12::

    error registers: 32 of 12874 registers' next states are undecided:
    u_frame_check.crc_state[0], u_frame_check.crc_state[10], ... and 27 more

The other 12,842 registers were proved, so the row in ``tb/pending`` stays
as it is, and ``make register-equiv`` still stands in for the 32.

3. Not done
===========

The run was stopped at 00:20, once the equivalence result was read: release 1.1's sign-off run, its views and own
checks, release 1.2's sign-off run and its own checks did not finish, and no
figure of either release was recorded. Their databases were not compared
with run 12's.
