# CI after the register file's box and the new upgrade seeds, 2026-12-25

`.ci/run` on a clean clone of `3292a8a`, `env -i` with an empty home, on an
otherwise idle machine (15 cores; no place and route ran beside it): 15 of
15 stages passed in 19 minutes 32 seconds, top-level 573 checks.

```
PASS top                 1171 s    10759 s cpu  573 passed, 0 failed
PASS faults               503 s     1452 s cpu  9 passed, 0 failed
PASS unit-flash           388 s      777 s cpu  143770 passed, 0 failed
PASS implementation       358 s      271 s cpu
```

The cases are those of the idle run of `4c676f9` (21 minutes 58 seconds,
`ci-2026-12-25-slots.md`); the commits between them change the floorplan,
the upgrade seeds, one flow test and documents. The top-level stage took
1,171 s of wall time here against 1,317 s there for the same 573 checks,
so the two runs bracket the aim of 20 minutes and neither shows a margin
under it.

## Again on `ed77714`

`.ci/run` on a clean clone of `ed77714` (the SDRAM controller's box, upgrade
seeds 25, 19 and 17, records and documents), the same way, on an idle
machine: 15 of 15 stages passed in 17 minutes 8 seconds, top-level 573
checks; the top-level stage took 1,027 s of wall time. Three idle runs of
the same checks now lie between 17 minutes 8 seconds and 21 minutes 58
seconds.
