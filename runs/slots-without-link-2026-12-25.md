# Slots without a link: rejoin claim, last records, status, 2026-12-25

Three faults of the sequencer and the detector, present since release 1.0,
were mended in the sources of the upgrade image (`5433f2e`, `c07b1f3`,
`15225d5`), and five top-level cases were written for them from the rules,
apart from the RTL change.

## Causes and fixes

1. Rejoin after slots without a link. In the state without a link a rejoin
   claimed `expected_slot`, which only RUN advances, so the sequencer claimed
   the first slot without a link again, took symbol 0 of the rejoin slot for
   a jump and ran that slot without its page. The claim now takes
   `rejoin_slot_q`, as the claim assertion beside it expects.
2. Last records before such slots. `detect_busy` fell when REPORT ended,
   while up to ten records were still in the decision and SINR stages, so
   the stop into the state without a link started the next detection at once
   and loaded the next slot's number, links and overflow flag under them. A
   registered flag of those stages (`decision_busy`) now keeps `detect_busy`
   high until the last record has left them; an assertion compares it with
   the stages' valid bits.
3. Status in slots without a link. The stop into that state left `active`
   as it was, so `SLOT_STATUS` [23:16] and `LINK_STATUS` showed links active
   and valid. The stop now clears the active set, and a link allowed again
   rejoins with event 3.

## Size

The first form of fix 1 registered `full_slot + 1` of the rejoin link and
grew the tables over their limit of a tenth above release 1.0:

| Form | Tables LUT | Tables FF | `make sizes` |
|---|---:|---:|---|
| before the fixes (`9ee5194`) | 5,128 | 4,340 | pass |
| fix 3 alone | 5,137 | 4,340 | pass |
| fix 1 with its own increment | 5,200 | 4,356 | fail |
| fixes 1 and 3 (`5433f2e`) | 5,217 | 4,356 | fail (limit 5,186) |
| fix 1 from the link's `run_next_slot` (`c07b1f3`) | 5,153 | 4,356 | pass, 11 of 11 units |

While `full_valid` is set, the link monitor's `run_next_slot` already holds
`full_slot + 1`; an assertion in the monitor checks it in every simulation.
The detector is 5,416 LUT and 5,028 FF (`make sizes` on `c07b1f3`).

## Cases

Each case was run on the RTL before the fixes (`9ee5194`) and on the mended
RTL, with the bench and checker of the cases' commit.

| Case | Before the fixes | Mended |
|---|---|---|
| `top_ci_enable_rejoin` (LINK_ENABLE 0, then 0xF with a page for the next slot) | stopped by the claim assertion, "claim of slot 7402 use 1 in mode 2"; slot 7405 missing (6 passed, 3 failed) | 10 passed |
| `top_ci_links_reset_rejoin` (DOMAIN_RESET 0xF0 in mid-slot) | the same assertion (slot 7702); slot 7712 missing (15 passed, 2 failed) | 18 passed |
| `top_ci_enable_records` (250 users, LINK_ENABLE 0 in the slot) | records of users 250 to 255 of slot 7501 read `fa6925001d4e0000` where `fa6925f01d4d0000` is right | 7 passed |
| `top_ci_links_reset_records` (DOMAIN_RESET 0xF0 in a slot with a page) | records of users 248 to 255 carry slot 7802 (7 passed, 1 failed) | 8 passed |
| `top_ci_enable_status` (status read in the slots without a link) | `SLOT_STATUS` 0x00ff1db1, `LINK_STATUS` state 3 (4 passed, 4 failed) | 9 passed |

The records fault needs users near 255, because only the records still in
the decision stages when the next detection starts are hit; with users 0
to 5 the RTL before the fixes passed. Every CI case on the mended RTL:
573 checks passed. `top_ci_overflow`, outside the CI set, still fails 3 of
its 20 checks (slots 6305 to 6307, design review R5-13), as before.

Wall time of the new cases was 219 to 305 s each, measured beside a seed
search that kept the machine at a load of 25 to 55 on 15 cores.

## Unit runs

| Run | Result |
|---|---|
| detector bench (`make unit-detector`, `5433f2e`) | 4,166 passed, 0 failed |
| sequencer bench (`make unit-sequencer`, `15225d5`) | 952 passed, 0 failed (lint, checker 11, sequencer 936, self-test 4) |
| sequencer out of context (`make ooc-sequencer`, 5 seeds) | 114.34 to 125.85 MHz against 100 MHz |
| detector out of context (`make ooc-detector`) | 121.08 MHz against 100 MHz |

The sequencer's unit lint failed once on `c07b1f3`: the new assertion in
the link monitor used `rst` synchronously beside its asynchronous use
(SYNCASYNCNET). The assertion is now guarded by `full_valid` alone, which
the reset clears (`15225d5`); the synthesized netlist does not contain it.
