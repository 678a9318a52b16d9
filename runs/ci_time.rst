CI time of releases 1.0 and 1.1
===============================

CI aims at 20 minutes. These are the measurements taken while the flow's stages were release 1.0's
and could not change.

The CI run of the latest landing of release 1.0 took 1,337 s, 137 s over the 20-minute aim. Release
1.1's CI runs the patched design's function checks beside release 1.0's, and moves the early
sign-off check from after global placement to beside it, on the scan database. CI's runs took 1,318
s at commit 30f114f and 1,262 s at commit 16681df, the first with the function checks at a lower
priority (``nice``) than the flow. CI reports only its total. A ``make ci`` of commit 8e53521 in a
clean clone on an otherwise idle machine (CI's commands, empty HOME) took 1,237 s: the function job
ended after 492 s, and the flow job is the whole critical path, with synthesis 214 s, floorplan 24
s, power grid 145 s, scan 151 s and global placement with the floorplan check about 770 s. That
commit gave the flow 14 threads in place of 8; global placement on 8 threads alone on the machine
then took 662 s and wrote the same database, so the extra threads bought nothing and were taken
back. A second such ``make ci``, of a trial change on commit 067ca5b (not committed) that gave the
function checks 12 jobs in place of 24, with the flow on 8 threads, took 1,215 s: synthesis 220 s,
power grid 152 s, scan 132 s, global placement with the check 685 s, the function job 623 s. Fewer
function jobs thus did not speed the single-threaded stages, and that change is not kept. The early
sign-off checks now run at the function checks' priority beside global placement (not measured
apart). The flow's stages are release 1.0's and stay unchanged, so the aim stays open, 62 s over at
16681df.
