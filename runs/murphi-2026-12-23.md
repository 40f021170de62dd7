# Boot record model, 2026-12-23

`murphi/boot_record.m` models the boot record, start log, boot decision,
alive mark and update rules of the flash port and boot logic document, as
revised in `277380e`. It follows the document, not the RTL of the flash
port, which was not read. `make model` was run under `taskset -c 3,4`, with
rumur v2025.02.02 (Debian package), and `murphi/run.py` now runs every
model on one thread (below).

| Model | States | Rules fired | Time |
|---|---|---|---|
| `boot_record.m` | 33,880 | 660,595 | 1.2 s |
| `host_protocol.m` | 3,194 | 12,645 | under 0.1 s |
| `page_pipeline.m` | 80,480 | 453,248 | 2.2 s |

```
PASS boot_record.m: 33880 states, 660595 rules fired in 1s. (1.2 s)
PASS fault 10 in boot_record.m: found 'no endless reconfiguration'
PASS fault 16 in boot_record.m: found 'the golden region is never written'
24 passed, 0 failed
```

All thirteen planted faults of the boot record model were found, and the
eight of the other two models still are. The whole run took 52 s (58 s in
an earlier run), most of it compiling the 24 generated programs. The model passes only with the two
changes proposed in the design review (Model checking, M-3 and M-4). The
rules as written fail, and each is kept as a planted fault that must keep
failing.

## Findings

**M-3, erase order of OPEN UPDATE.** OPEN UPDATE erases the log before the
record whatever the log holds. With the rules as written and no erase cut by
a power loss, the model fails after 20 steps (805 states). The shortest
trace starts from a flash whose upgrade region is erased. The host opens an
update in the golden image, marks it installed and reconfigures. The
fallback configuration starts the trial (start mark in slot 0), which fails
its check, and the golden image loaded in its place stays with a failed
trial. The host opens an update again, the log erase completes, and power is
lost before the record erase. At power-up the record is installed with an
empty log, and the golden image starts the failed upgrade a second time:

```
The following is the error trace for the error:
	the golden image starts an upgrade again only after proof of life
...
Rule "port runs a step of OPEN UPDATE" fired.
start_mark[0]:false
open_step:OPEN_ERASE_RECORD
Rule "power is lost" fired.
...
Rule "golden image reads the record and the log" fired.
golden_step:STEP_START_MARK
Rule "golden image writes the start mark" fired.
start_mark[0]:true
golden_step:STEP_PULSE
Rule "golden image reads the log back and pulses" fired.
End of the error trace.
```

This contradicts the rule that the golden image never starts an upgrade
again after a start without an alive mark. With an image that hangs, the
device then stays in it until the next power cycle. Erasing the record first
when the last start has no alive mark removes the failure. Erasing the
record first in every case also holds (31,212 states, 410,960 rules), but
loses the start of an upgrade that proved itself after a power loss between
the two erases. No property of the model fails on that order, so it is not
among the planted faults.

**M-4, a cut log erase.** The flash model of the testbench gives every byte
of a sector a random value when power is lost in its erase, and the model
does the same for the six marks of the log. With the proposed order and an
unmarked erase (planted fault 21), an OPEN UPDATE over a confirmed upgrade
that proved itself is cut in its log erase with slot 0 left reading as
started and not alive, and the golden image stays (18,813 states):

```
The following is the error trace for the error:
	a confirmed upgrade whose last start proved itself is started
...
Rule "host confirms the upgrade" fired.
boot_record:RECORD_CONFIRMED
Rule "host opens an update" fired.
...
Rule "power is lost in an erase of the log", pattern: 1 fired.
alive_mark[0]:false
...
Rule "golden image reads the record and the log" fired.
End of the error trace.
```

The erase by the golden image itself when the log is full has a worse case,
found in a separate run with the stay check removed and only that erase cut
(4,597 states, 38 steps). The cut leaves slot 0 reading alive but not
started. The next start uses slot 0, the region has decayed meanwhile, the
load fails, and the golden image reads the failed start as proved and starts
the upgrade again. The proposed erase marks remove both cases. A first
version kept the marks in the boot record sector. The model then failed on
an OPEN UPDATE that erased the record first over a failed start: the cut
erase of the record left a begun mark without its end mark, the golden image
finished the "open" log erase and so wiped the failed start.
The marks are now in a sector of their own that is never erased.

| Rules | First error | States | Rules fired |
|---|---|---|---|
| As written (both constants true) | the golden image starts an upgrade again only after proof of life, 19 steps | 16,989 | 224,673 |
| As written, no erase cut | the same, 20 steps | 805 | 4,976 |
| Erase marks, log erased first (fault 20) | the same | 11,801 | 205,761 |
| Order changed, unmarked erase (fault 21) | a confirmed upgrade whose last start proved itself is started | 18,813 | 217,818 |
| Order changed and erase marks (committed) | none | 33,880 | 660,595 |

## One thread

With several threads the first error that a run reports depends on
scheduling. On two cores, fault 3 of `page_pipeline.m` reported "a pending
page is for a later slot" in two of six runs instead of its expected error,
and `make model` failed once on it. `run.py` now passes `--threads 1`. Every
model and fault then reports the same error as before, and the shortest
trace is always the one printed.

## What the model leaves out

The log has three slots instead of 128, which is enough to fill it and reach
its erase. A mark cut by a power loss is written or not, a cut record program
leaves the record unchanged, changed or invalid, and a cut erase of the boot
record sector leaves it unchanged, erased, invalid, or installed where it
was confirmed. A random record that reads as confirmed is not considered.
ERASE SECTOR and PROGRAM PAGE are reduced to the state of the region
(erased, damaged, good, or good but hanging at every load). The flash never
fails other than by a power loss, so the read-back of the start mark always
passes with the proposed changes. Not modelled: `flash_rst` and
`DOMAIN_RESET`, the 7.2 s timeout, READ PAGE and the status bits, and a host
that acts before it has reached an image.

Two weaknesses were seen and not checked. CONFIRM can be accepted before the
alive mark is written, and a power loss between the two leaves a confirmed
upgrade whose last start has no alive mark, so the golden image stays with
FLASH_STATUS[10]. The model reaches this state, but no property covers it.
From the document alone, without a model, a `flash_rst` between the start
mark and the pulse ends the decision, which is taken only at the first read
after configuration. This leaves a start without an alive mark, so the
golden image also stays at the next power-up.
