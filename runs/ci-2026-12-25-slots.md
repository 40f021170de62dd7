# CI of the slots-without-link mends, 2026-12-25

`.ci/run` on a clean clone of `4c676f9`, `env -i` with an empty home, on an
otherwise idle machine (15 cores): 15 of 15 stages passed in 21 minutes 58
seconds, top-level 573 checks.

```
PASS top                 1317 s    11950 s cpu  573 passed, 0 failed
PASS faults               512 s     1550 s cpu  9 passed, 0 failed
PASS implementation       416 s      309 s cpu
PASS unit-flash           377 s      805 s cpu  143770 passed, 0 failed
```

The aim of 20 minutes is missed by 2 minutes. The top-level stage sets the
time. The five cases of slots without a link added 52 checks and about
2.5 minutes to it against the last idle run (19 minutes 32 seconds on
`ebe5aa0`, 521 checks). The longest single case is still
`top_ci_flash_field_failures` (897 s).

An earlier run on a clean clone of `564b3f2` beside fifteen place-and-route
runs passed 15 of 15 in 35 minutes 13 seconds, also with 573 top-level
checks.
