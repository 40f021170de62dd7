# CI of release 1.1 on an idle machine, 2026-12-24

`.ci/run` on a clean clone of `c995a04`, the release 1.1 commit, started
with `env -i`, an empty home and an empty build folder, after its `make
release` had ended and with no other build or simulation on the machine
(15 cores). Every stage passed in 15 minutes 40 seconds, against the
20 minutes aimed at for a landing.

```
PASS unit-sequencer       146 s      490 s cpu  734 passed, 0 failed
PASS unit-flash           356 s      743 s cpu  143770 passed, 0 failed
PASS implementation       336 s      259 s cpu
PASS faults               396 s     1095 s cpu  9 passed, 0 failed
PASS unit-engine           27 s       35 s cpu  169621 passed, 0 failed
PASS unit-detector         40 s       47 s cpu  4166 passed, 0 failed
PASS top                  938 s     8443 s cpu  472 passed, 0 failed
15 passed, 0 failed
real	15m39.869s
```

The top-level stage sets the time, as before (1,111 s for the same 472
checks on `ac8d50a`).
