R15: release bars of release 3.0, stopped
=========================================

R15 was to be the second whole run of release 3.0, held to R14's record by ``--release``. A clean checkout of commit
4a397dd (release 3.0's RTL of 264c9d6 and the flow of 8e4ad83, with R14's recorded figures in ``runs/signoff.csv``)
was made in a new folder with an empty build folder and the locked limits beside it, and ran::

    make signoff SIGNOFF_FLAGS="--release -j 12" TOOL_THREADS=8

Its synthesized netlist, final DEF, final netlist and slow timing model have the same checksums as R14's, so the flow
repeated exactly at eight threads from a clean checkout. Every sign-off check that reported passed. The RTL comparison
was still running, and the goals, levels, fault and record checks had not reported::

    PASS  slack        42 of 42 items passed, 80 s
    PASS  drc          3 of 3 items passed, 293 s
    PASS  mutants      2 of 2 items passed, 399 s
    (26 checks passed in all, 3 not applicable: rebuilt, frozen, antenna)

The RTL comparison had not finished after about 200 minutes (R14: 64 minutes, R8: 146 minutes), and the run was
stopped so that the session's work could land. The release bars are therefore not applied: no verdict was given, the
record check did not run, and the project's checks after sign-off did not run in R15. The cause of the comparison's
long run was not looked into. R14's comparison of the same netlist against the same RTL passed.
