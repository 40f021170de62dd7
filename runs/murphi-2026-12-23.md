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

# Boot record model of the revised flash document

`murphi/boot_record.m` now follows the flash port and boot logic document
as revised in `1550b78` and `5fa6d3d`, and the two constants of the
proposed changes are gone. OPEN UPDATE erases the record, then the log, and
opens the update after both. The decision erases a damaged log under a
confirmed record and starts slot 0. CONFIRM needs the alive mark of the
last start. RECONFIGURE from the golden image with a valid record writes a
start mark in slot n, erases a full log first when its last start proved
itself and is refused when it did not. A cut CONFIRM reads as installed or
confirmed, and a port reset (`flash_rst`) can end a decision, a start by
RECONFIGURE or OPEN UPDATE at any step. The five properties of the first
run are kept with their texts. Two were added: "a confirmed record follows
the alive mark of its start", for the CONFIRM before the alive mark that the
first run reached without a property, and "only the host starts the upgrade
again after a failed load".

The model fails on the revised document. With the first error only, as
`run.py` ran before, five of the sixteen planted faults reported the
unchanged model's error instead of their own. `run.py` now lets the
verifier go on past errors and counts a planted fault only when it gives
its error by a shorter trace than the unchanged model's shortest trace of
that error. Four lines that change nothing, each naming one of the
unchanged model's errors or an error it does not report, all failed that
check, and an error limit of 10 failed the run as unfinished.

`taskset -c 3,4 make model`, rumur v2025.02.02, 107 s in all:

```
FAIL boot_record.m: 115778 states, 1637873 rules fired in 3s. (2.8 s); 'a confirmed upgrade whose last start proved itself is started' 24 rules (14 traces); 'only the host starts the upgrade again after a failed load' 32 rules (136 traces); 'the golden image starts an upgrade again only after proof of life' 39 rules (64 traces)
PASS host_protocol.m: 3194 states, 12645 rules fired in 0s. (0.0 s)
PASS page_pipeline.m: 80480 states, 453248 rules fired in 2s. (1.9 s)
PASS fault 21 in boot_record.m: found 'the golden image starts an upgrade again only after proof of life' in 30 rules, unchanged model 39 (2.9 s)
26 passed, 1 failed
```

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| `boot_record.m` | 115,778 | 1,637,873 | 2.8 s | 3 errors (below) |
| `host_protocol.m` | 3,194 | 12,645 | under 0.1 s | no error |
| `page_pipeline.m` | 80,480 | 453,248 | 1.9 s | no error |

| | First run | This run |
|---|---|---|
| Document | `277380e` with the two proposed changes | `5fa6d3d`, as written |
| States | 33,880 | 115,778 |
| Properties | 5 | 7 |
| Planted faults of the boot record model found | 13 of 13 | 16 of 16 |
| Errors of the unchanged model | none | 3 |

## Findings

Every error trace passes through a cut erase of the start log. In a trial
run in which a cut log erase leaves the log either erased or untouched, the
model finds no error (13,240 states).

**M-5, start marks left without their alive marks.** The decision erases a
full log after a start that proved itself, and a cut erase can leave the
start mark of slot 0 alone. That log is not damaged, so the golden image
reads a confirmed upgrade whose last start failed and stays:

```
Rule "host confirms the upgrade" fired.
boot_record:RECORD_CONFIRMED
Rule "host reconfigures the device" fired.
Rule "golden image reads the record and the log" fired.
golden_step:STEP_ERASE
Rule "power is lost in an erase of the log", pattern: 1 fired.
start_mark[1]:false
start_mark[2]:false
alive_mark[2]:false
Rule "power returns" fired.
Rule "golden image reads the record and the log" fired.
End of the error trace.
```

**M-6, a start mark written into a damaged log.** Only the decision applies
the damaged-log rule, and only under a confirmed record. In the shortest
trace (32 rules) the cut erase leaves the alive mark of slot 0, a port reset
ends the next decision before its erase, the host's RECONFIGURE writes the
start mark of slot 0 beside the stale alive mark, the load fails on a
decayed region, and the decision reads slot 0 as proved and starts slot 1.
Under an installed record (39 rules) the stale alive mark of slot 2 lets a
RECONFIGURE erase a log whose last real start failed, and a power loss after
that erase leaves an installed record with an empty log, which the decision
starts as a new trial. In a trial run with RECONFIGURE refused in the golden
role while the log is damaged and the record valid, both errors are gone and
M-5 is the only one left (91,514 states). Without the port reset, all three
errors remain (89,432 states, shortest traces 30, 44 and 45 rules).

## Planted faults

The number is the one that `run.py` prints. "Unchanged" is the shortest
trace of the same error in the unchanged model.

| Fault | Change | Error reported | Rules | Unchanged | Time |
|---|---|---|---|---|---|
| 9 | decision ignores a missing alive mark | proof of life | 21 | 39 | 2.9 s |
| 10 | decision pulses without a start mark | no endless reconfiguration | 9 | none | 0.7 s |
| 11 | full log erased although its last start has no alive mark | proof of life | 25 | 39 | 2.8 s |
| 12 | golden image writes an alive mark | proof of life | 26 | 39 | 11.5 s |
| 13 | alive mark before the host reaches the upgrade | proof of life | 23 | 39 | 4.4 s |
| 14 | CONFIRM with an empty log | a confirmed upgrade has reached the host | 11 | none | 2.9 s |
| 15 | CONFIRM in the golden role | proof of life | 35 | 39 | 3.1 s |
| 16 | ERASE SECTOR outside the upgrade region | the golden region is never written | 7 | none | 2.9 s |
| 17 | region write with no update open | a confirmed upgrade has reached the host | 14 | none | 5.8 s |
| 18 | RECONFIGURE of the golden image marks the last start alive | proof of life | 26 | 39 | 2.8 s |
| 19 | full log with a proved last start keeps the golden image | a confirmed upgrade whose last start proved itself is started | 21 | 24 | 2.7 s |
| 20 | OPEN UPDATE erases the log before the record | proof of life | 19 | 39 | 1.0 s |
| 21 | no damaged-log rule | proof of life | 30 | 39 | 2.9 s |
| 22 | CONFIRM before the alive mark | a confirmed record follows the alive mark of its start | 12 | none | 2.8 s |
| 23 | RECONFIGURE of the golden image without a start mark | only the host starts the upgrade again after a failed load | 11 | 32 | 2.1 s |
| 24 | RECONFIGURE of the golden image erases a full log of failed starts | proof of life | 25 | 39 | 4.3 s |

"Proof of life" stands for "the golden image starts an upgrade again only
after proof of life". Faults 20 to 24 are rules of earlier versions of the
document. Fault 20 also gives "only the host starts the upgrade again after
a failed load" one rule sooner, because its shortest trace starts the trial
by RECONFIGURE. Fault 15 is found through a stale alive mark: a CONFIRM in
the golden image after a failed trial whose slot holds one. The eight faults
of the other two models were found as before.

## Not checked

No planted fault touches the port reset, and none turns a cut CONFIRM into
an invalid record, which no property tells from an installed record. Two
points of the document were read one way. The sentence "the first four rows
take n as counted" would, read literally, cover the row of a confirmed
record whose last start proved itself, so the model takes the damaged-log
row first for a confirmed record. The command table refuses RECONFIGURE in
the golden role on a full log of failed starts whatever the record, while
Alive mark gives the refusal for a valid record only. The model follows the
table. The RTL of the flash port still has the boot record without a start
log (`rtl/flash/flash_control.sv`) and was not checked against the model.

# Boot record model of the flash document of `5a64d44`

The flash document now refuses RECONFIGURE from the golden image when the
record is valid and the log is damaged, puts the damaged-log row first for a
confirmed record, and states the outcome of a cut erase of a full log (M-5)
instead of changing it. The model follows it. Both refusals of RECONFIGURE
now need a valid record, as the revised command table has it.

For M-5 a ghost flag, `log_erase_cut`, is set when power is lost during an
erase of the log by the golden image (the decision's erase or a
RECONFIGURE's) and cleared when the upgrade writes its alive mark. The
property "a confirmed upgrade whose last start proved itself is started" is
checked only while the flag is clear. A second property, "the host can
start a confirmed upgrade that a cut log erase kept out", is checked where
the first one is not: when the decision stays on a confirmed upgrade that
proved itself and the flag is set, a RECONFIGURE in the golden image must be
accepted. The golden region check and the rules on automatic starts stay
in force with the flag set.

`taskset -c 3,4 make model`, rumur v2025.02.02, 139 s in all:

```
FAIL boot_record.m: 173914 states, 2332549 rules fired in 4s. (4.2 s); 'the host can start a confirmed upgrade that a cut log erase kept out' 24 rules (8 traces)
PASS host_protocol.m: 3194 states, 12645 rules fired in 0s. (0.0 s)
PASS page_pipeline.m: 80480 states, 453248 rules fired in 2s. (1.9 s)
PASS fault 25 in boot_record.m: found 'only the host starts the upgrade again after a failed load' in 32 rules (5.4 s)
PASS fault 26 in boot_record.m: found 'a confirmed upgrade whose last start proved itself is started' in 24 rules (2.2 s)
28 passed, 1 failed
```

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| `boot_record.m` | 173,914 | 2,332,549 | 4.2 s | 1 error (M-7, below) |
| `host_protocol.m` | 3,194 | 12,645 | under 0.1 s | no error |
| `page_pipeline.m` | 80,480 | 453,248 | 1.9 s | no error |

| | Document of `5fa6d3d` | Document of `5a64d44` |
|---|---|---|
| States | 115,778 | 173,914 |
| Properties | 7 | 8 |
| Errors of the unchanged model | M-5 (24 rules), M-6 (32 and 39 rules) | M-7 (24 rules) |
| Planted faults of the boot record model found | 16 of 16 | 18 of 18 |

## Scope of the restricted property

With the damaged-log refusal alone and no ghost flag, the model has one
error left, M-5 (91,930 states, 24 rules, 14 traces). Trial runs with the
flag set by fewer erases, without the second property, show that each of
the three erases of the golden image is a way into M-5:

| Flag set by a cut of | Result | States |
|---|---|---|
| any erase of the golden image (committed) | no error | 173,914 |
| the decision's erases only | M-5 by a cut RECONFIGURE erase of a full log, 26 rules | 139,450 |
| erases of a full log only | M-5 by a cut decision's erase of a damaged log, 35 rules | 177,388 |
| every erase but the decision's erase of a full log | M-5 as before, 24 rules | 178,128 |
| any erase of the log, OPEN UPDATE's included | no error | 106,410 |

In the 26-rule trace a port reset ends the decision after a RECONFIGURE of
the upgrade, the host reaches the golden image and its RECONFIGURE erases
the full log, and the cut leaves only the start mark of slot 0. In the
35-rule trace a cut RECONFIGURE erase under an installed record leaves the
alive mark of slot 1, the trial in slot 0 proves itself and is confirmed,
the next decision erases the damaged log, and that erase is cut with only
the start mark of slot 0 left. The flash document names only the decision's
erase of a full log. OPEN UPDATE's erase needs no flag, because the record
is already erased when it runs.

## Finding M-7

The one error left is the second property. The decision erases a full log
after a RECONFIGURE of the confirmed upgrade, as in the M-5 trace, and the
cut leaves the start marks of all three slots and erases the alive mark of
slot 2 (patterns 21, 23, 29 and 31). The full log then reads as a last start
without an alive mark, so the golden image stays and refuses RECONFIGURE:

```
Rule "golden image reads the record and the log" fired.
golden_step:STEP_ERASE
Rule "power is lost in an erase of the log", pattern: 21 fired.
alive_mark[2]:false
powered:false
log_erase_cut:true
Rule "power returns" fired.
Rule "golden image reads the record and the log" fired.
End of the error trace.
```

The flash document says that the host's RECONFIGURE brings the upgrade back,
and in this case only a new update clears the log. With 128 slots the cut
must leave all 128 start marks reading other than 0xFF and the alive mark of
slot 127 erased. Nothing was restricted for this case. Fault 24 (RECONFIGURE
erases a full log of failed starts) has no trace of this error, but it
breaks "the golden image starts an upgrade again only after proof of life"
in 25 rules, so dropping the refusal is no fix.

## Planted faults

Faults 9 to 24 are those of the section before, with fault 24 now written
against the new refusal function. No fault of the boot record model names
the unchanged model's error, so every fault counts on its own shortest
trace. Fault 19 also reports the M-7 error (26 rules). Fault 25 brings
back both errors of M-6 with their earlier shortest traces (32 and 39
rules), beside the M-7 error.

| Fault | Change | Error reported | Rules | Time |
|---|---|---|---|---|
| 9 | decision ignores a missing alive mark | proof of life | 21 | 4.4 s |
| 10 | decision pulses without a start mark | no endless reconfiguration | 9 | 0.7 s |
| 11 | full log erased although its last start has no alive mark | proof of life | 25 | 4.6 s |
| 12 | golden image writes an alive mark | proof of life | 26 | 13.1 s |
| 13 | alive mark before the host reaches the upgrade | proof of life | 23 | 5.8 s |
| 14 | CONFIRM with an empty log | a confirmed upgrade has reached the host | 11 | 4.1 s |
| 15 | CONFIRM in the golden role | proof of life | 35 | 4.1 s |
| 16 | ERASE SECTOR outside the upgrade region | the golden region is never written | 7 | 4.4 s |
| 17 | region write with no update open | a confirmed upgrade has reached the host | 14 | 6.2 s |
| 18 | RECONFIGURE of the golden image marks the last start alive | proof of life | 26 | 4.1 s |
| 19 | full log with a proved last start keeps the golden image | a confirmed upgrade whose last start proved itself is started | 21 | 4.2 s |
| 20 | OPEN UPDATE erases the log before the record | proof of life | 19 | 1.3 s |
| 21 | no damaged-log rule | proof of life | 30 | 4.2 s |
| 22 | CONFIRM before the alive mark | a confirmed record follows the alive mark of its start | 12 | 4.4 s |
| 23 | RECONFIGURE of the golden image without a start mark | only the host starts the upgrade again after a failed load | 11 | 3.1 s |
| 24 | RECONFIGURE of the golden image erases a full log of failed starts | proof of life | 25 | 5.1 s |
| 25 | RECONFIGURE of the golden image accepted on a damaged log (the rule of `5fa6d3d`) | only the host starts the upgrade again after a failed load | 32 | 5.4 s |
| 26 | a cut erase of the golden image not recorded in the flag | a confirmed upgrade whose last start proved itself is started | 24 | 2.2 s |

Fault 26 gives back the M-5 trace of the section before, so the restriction
removes a real trace. The eight faults of the other two models were found
as before.

## Not checked

The model does not check that the RECONFIGURE accepted inside the flag's
scope leads to an upgrade that proves itself, only that it is accepted. In
the model a RECONFIGURE accepted with a valid record goes on to a start
mark unless a port reset or a power loss ends it. FLASH_STATUS[10] is not
modelled. The RTL of the flash port was not
read and still has no start log.
