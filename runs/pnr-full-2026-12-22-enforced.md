# Full device: the release route and the recorded route

The rounds before this one placed and routed with `TIMING=record`, which
passes `--timing-allow-fail` to nextpnr-ecp5 so that a run that misses a
clock still packs and reports. Seeds 1 and 4 of the RTL of `d6e2f0b` met
every clock that way (`runs/pnr-full-2026-12-22-present-cost.md`). This
round ran the release setting, `make seeds SEEDS="1 4"` with the default
`TIMING=enforce`, on a clean build folder of commit `cebb393`, and then
the flash image, the four-state, netlist, coverage and full-size runs and
the out-of-context runs of the sequencer, detector and flash port on the
same RTL.

In short: the release run missed where the recorded run met, because
nextpnr-ecp5 routes the same placement differently with the allow-fail
setting or the file names changed. With the flow changed so that no run
hands nextpnr-ecp5 that setting, none of twenty-four seeds meets every
clock in the release flow; the best miss `mem_clk` by 0.28 ns (seed 15) or
`dp_clk` and one link clock by 0.11 and 0.18 ns (seed 1).

## The release run missed where the recorded run met

| Clock (MHz) | Target | Seed 1, recorded | Seed 1, release | Seed 4, recorded | Seed 4, release |
|---|---|---|---|---|---|
| `dp_clk` | 75 | 82.14 | 74.39 | 77.78 | 72.53 |
| `eth_clk` | 125 | 128.60 | 155.88 | 151.01 | 141.40 |
| `mem_clk` | 100 | 121.36 | 100.97 | 110.12 | 108.50 |
| link clock 0 | 125 | 134.32 | 146.99 | 148.46 | 162.63 |
| link clock 1 | 125 | 125.22 | 122.22 | 152.37 | 125.57 |
| link clock 2 | 125 | 129.20 | 131.32 | 135.80 | 126.10 |
| link clock 3 | 125 | 148.26 | 155.98 | 147.84 | 149.03 |
| `eth_rx_clock` | 125 | 192.38 | 195.12 | 151.06 | 160.82 |
| router2 iterations | | 61 | 70 | 84 | 178 |

Both release runs routed with no hold violation and stopped with nextpnr's
own error on the missed clocks, so no bitstream was packed:

```
ERROR: Max frequency for clock 'chain[1].receiver.link_clk': 122.22 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                     'dp_clk': 74.39 MHz (FAIL at 75.00 MHz)
```

The worst `dp_clk` path of seed 1 was a 9.02 ns wire from a `u4` flop of
the engine of chain 2 (column 80) into its accumulate adders (column 105);
that of seed 4 a 5.84 ns wire of `block_address` from the register file's
address flops into its own read data register (13.79 ns in all). Link
clock 1 of seed 1 missed on a 4.84 ns wire from the framer's `source`
flops into the word data.

`make flash-image` failed the same way: the golden image (the netlist of
`make synth`, seed 1) gave the release figures of seed 1 above, and the
upgrade image (`IMAGE_ROLE` 1, seed 1) 74.27 MHz on `dp_clk` and 102.24 on
link clock 1.

## Cause

Each step was repeated to find which one differs:

- Synthesis run three times on this machine gave the same netlist
  (identical MD5 of `pucch_top.json`), with the cell counts of the earlier
  rounds (39,822 LUT4, 8,754 CCU2C, 54,861 flip-flops, 471 distributed
  RAMs).
- `TIMING=record` on seeds 2, 3, 6 and 8 reproduced every clock figure of
  the earlier round to the hundredth, seed 1 too (82.14 MHz), and seeds 5
  and 7 climbed again as before (9,148 and 10,171 overused wires at
  iterations 178 and 119, stopped).
- The placement of seed 1 was run twice more without
  `--timing-allow-fail`; with and without it every one of the 120,119 cells
  is on the same site, and the placer's logs are the same line for line
  except the run time and the design checksum, which covers the stored
  settings (`0x31017167` with the setting, `0x2a4a998b` without).

So the placement does not depend on the setting, and the route does: the
same placement of seed 1, loaded and routed with `timing/allowFail` among
the stored settings, reaches 82.14 MHz on `dp_clk`, and without it 74.39
MHz. The setting only decides whether a missed clock is an error.

The names of the files move the route too. The upgrade image's placement of
seed 1 (identical site for site and in its settings in two runs) was routed
four times with the same arguments but for its folder:

| Folder of the routing run | router2 iteration 1 | Result |
|---|---|---|
| `build/top/flash/pnr-1` (first run) | 94,308 overused wires | link clock 1 102.24 MHz, `dp_clk` 74.27 |
| `build/up/u-1` | 94,741 | `dp_clk` 73.25 MHz, `mem_clk` 99.68 |
| `build/top/flash/pnr-1` (again) | 94,308 | the first run's iterations, line for line |
| `build/up/v-1` | 94,741 | the iterations of `build/up/u-1`, line for line |

A route repeats exactly for the same arguments, folder names included (the
recorded seeds of the earlier round came back to the hundredth). Two
folders whose names have the same length gave the same route here, and so
did `build/top/pnr-enforce-1` and `build/top/flash/pnr-0` (seed 1 of the
golden netlist, 74.39 MHz on `dp_clk` in both), whose names do not. How the
names and the setting reach router2 was not traced in nextpnr's source; an
order of nets that follows the memory layout would explain both. The
release flow had therefore never routed as the records did, and a route
holds only for its netlist, settings, tool versions and file names.

## First fix, replaced

`f57577f` passed `--timing-allow-fail` to every full-device run, so that
the release route was the recorded one, and failed `TIMING=enforce` in
`flow/report.py`; the release run of seeds 1 and 4 then met every clock
with the figures of the earlier round:

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `dp_clk` | 75 | 82.14 | 71.83 | 66.80 | 77.78 |
| `eth_clk` | 125 | 128.60 | 138.68 | 134.44 | 151.01 |
| `mem_clk` | 100 | 121.36 | 97.90 | 108.11 | 110.12 |
| link clock 0 | 125 | 134.32 | 163.56 | 147.19 | 148.46 |
| link clock 1 | 125 | 125.22 | 134.59 | 142.94 | 152.37 |
| link clock 2 | 125 | 129.20 | 141.74 | 124.94 | 135.80 |
| link clock 3 | 125 | 148.26 | 147.12 | 149.70 | 147.84 |
| `eth_rx_clock` | 125 | 192.38 | 174.52 | 187.37 | 151.06 |

(seeds 2 and 3 from `TIMING=record` runs, which routed alike). With the
upgrade image on seed 11 of eleven, `make flash-image` built. That release
flow, though, hands nextpnr-ecp5 its allow-fail option, which the release
run must not use, and the file names showed that the setting was only one
of many things that move a route. So the flow was changed again.

## Second fix

| Part | Change |
|---|---|
| Flow | no full-device run passes `--timing-allow-fail` to nextpnr-ecp5; the release and recorded runs call it with the same arguments |
| Flow | `flow/pnr.sh --allow-timing-fail` (`TIMING=record`) only lets a routed run whose one error is a missed clock (nextpnr ends with status 1 and still writes its outputs) go on to the bitstream; any other error fails both settings |
| Flow | the placer's timing is an estimate, so a clock it misses no longer stops the run; the routing run decides |
| Flow | the golden image of `make flash-image` is the release run of `make pnr` on `SEED`, and the upgrade image is routed with timing enforced on `UPGRADE_SEED` into a folder named by its seed, checked by `flow/report.py` with the clocks and globals of `make pnr` |
| Test | `tests/flow/test_make_flow.py` runs `flow/pnr.sh` against a stand-in for nextpnr-ecp5: both settings call it alike and never with `--timing-allow-fail`, a missed clock fails the release setting and not the recorded one, the placer's estimate decides nothing, any other error fails both; the check fails on the script of `f57577f`. It also reads the Makefile's commands from `make -n` |

## Release runs with the second fix

The release route is now the route of the first, failed release run: seeds
1 and 4 miss `dp_clk` as they did. Seeds 2 to 16 were placed and routed
with the committed flow; seeds 10 to 16 with `make pnr-netlist SEED=n`
(the release run itself), seeds 2 to 9 with `TIMING=record`, whose route
was checked against the release run's folder for seeds 2, 5, 6, 8 and 9
(the first 32 to 75 router2 iterations of each were the same line for
line; the release runs were then stopped). A missed clock is in bold; no
seed had a hold violation.

| Clock (MHz) | Target | 1 | 2 | 4 | 6 | 8 | 13 | 14 | 15 |
|---|---|---|---|---|---|---|---|---|---|
| `dp_clk` | 75 | **74.39** | **55.64** | **72.53** | **69.30** | **68.96** | **67.71** | **62.17** | 75.95 |
| `eth_clk` | 125 | 155.88 | 155.21 | 141.40 | 151.22 | 159.24 | 137.70 | 155.76 | 150.47 |
| `mem_clk` | 100 | 100.97 | 109.76 | 108.50 | 113.77 | **99.99** | 105.45 | **99.66** | **97.25** |
| link clock 0 | 125 | 146.99 | 158.65 | 162.63 | 145.99 | 145.69 | 145.71 | 129.68 | 138.56 |
| link clock 1 | 125 | **122.22** | 127.03 | 125.57 | 131.61 | **114.36** | 144.40 | 142.23 | 126.25 |
| link clock 2 | 125 | 131.32 | **122.93** | 126.10 | 125.39 | 142.92 | 144.03 | **116.55** | 127.71 |
| link clock 3 | 125 | 155.98 | 135.74 | 149.03 | 142.61 | 145.52 | 133.44 | 128.87 | 154.42 |
| `eth_rx_clock` | 125 | 195.12 | 181.26 | 160.82 | 179.31 | 152.14 | 142.01 | 180.96 | 177.59 |
| router2 iterations | | 70 | 94 | 178 | 119 | 86 | 74 | 207 | 175 |

Seeds 3, 5, 7, 9, 10, 11, 12 and 16 did not route: they came down to 5,
108, 190, 91, 52, 13, 15 and 7 overused wires and were stopped while
climbing (1,779 to 5,041 overused wires at iterations 100 to 280). No seed
of sixteen meets every clock in the release flow.

Seeds 17 to 24 were then run as release runs too. Seed 23 routed (98
iterations, no hold violation) and missed `dp_clk` only (69.19 MHz; link
clocks 128.29 to 148.92, `mem_clk` 109.19, `eth_clk` 146.11,
`eth_rx_clock` 159.67). The seven others came down to 11 to 198 overused
wires and were stopped while climbing (6,068 to 9,391 at iterations 90 to
274). Of twenty-four seeds, nine route and none meets every clock. The nearest are seed 15,
which misses only `mem_clk` (97.25 MHz, 0.28 ns), and seed 1, which misses
`dp_clk` by 0.11 ns and link clock 1 by 0.18 ns. The worst `dp_clk` paths
are single long wires again: the engine's `u4` flops into the accumulate
adders (seeds 1 and 8, 9.02 and 10.27 ns of wire), the register file's
block port to and from the capture, flash and PHY management units
(seeds 2, 4 and 6: 8.88 ns from the management unit's acceptance into the
register file's read data, 5.84 and 7.76 ns of `block_address`).

Seed 1 stays the committed seed, so `make pnr` and `make seeds` fail on
the release setting. The upgrade image was routed with the release
setting on seeds 2 to 4 (`make flash-upgrade UPGRADE_SEED=n`): seed 2
missed link clock 2 (111.58 MHz) and `dp_clk` (72.63), seed 3 three link
clocks and `mem_clk`, and seed 4 met every clock (`dp_clk` 76.59 MHz,
`mem_clk` 108.28, link clocks 127.94 to 137.84, `eth_clk` 131.34,
`eth_rx_clock` 184.77, no hold violation) and is the Makefile's
`UPGRADE_SEED`. `make flash-image` still fails, at the golden image.

## A register stage on the block ports, tried and not kept

The block ports were given a register stage at both ends
(`block_port_slice`: the request registered toward the block, its
acceptance returned as a registered pulse, the response registered toward
the register file), on top of the engine and framer copies below. The
top-level cases then failed five checks in the capture cases (a capture
register read answered status 21 where 0 was expected, and a capture
reset case stopped); the cause was not traced, and the three `dp_clk`
cycles that each block access gained are the likely one. The six seeds
started were stopped early, after 5 to 18 router2 iterations (2,209 to
22,008 overused wires), to free the machine, so they say nothing of the
timing. Neither was pursued further within this round.


## A round of register copies, tried and not kept

The three paths of the failed release runs were given copies, each loaded
with the register it stands for and tied to it by an assertion: per
antenna copies of the engine's `u4` read select, first flag and fold
capture; copies of the register file's request for its block ports; and a
copy of the framer's `source` for the word data. The engine, link and
sequencer testbenches passed (162,724, 1,032,240 and 459 checks). The
netlist (39,957 LUT4 and 54,901 flip-flops, 135 and 40 more than before;
each of the 109 copied flip-flops is in it, so synthesis removed others,
which were not traced) was placed and routed on seeds 1 to 8 with the fixed
flow:

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 6 | Seed 7 |
|---|---|---|---|---|---|
| `dp_clk` | 75 | 70.71 | 75.56 | 73.46 | 69.15 |
| `mem_clk` | 100 | 121.48 | 112.65 | 110.33 | 96.84 |
| link clocks | 125 | 120.22 to 151.91 | 128.83 to 143.55 | 134.88 to 160.38 | 126.49 to 153.42 |
| `eth_clk`, `eth_rx_clock` | 125 | 142.88, 166.00 | 139.39, 155.79 | 136.18, 174.67 | 138.99, 153.37 |

Seeds 3, 4, 5 and 8 did not route (lowest 181, 7, 15 and 131 overused
wires; stopped at iterations 86, 284, 222 and 108 with 3,450, 721, 2,407
and 3,502). Seed 2 met every clock. The worst `dp_clk` paths moved
elsewhere, again each on one long wire: the register file's `table_space`
into the PHY management unit's request (9.44 ns of wire, seed 1), the
sequencer's shadow decode (5.72 ns, seed 6) and a bank block RAM output
into `partial_data` (9.17 ns, seed 7). With one seed of the four of
`make seeds` meeting every clock and three of eight not routing, against
two of four and two of eight for the present netlist, the copies were not
kept.

## Other runs on the RTL of `d6e2f0b`

| Run | Result |
|---|---|
| four-state (`tb/top/run.py --icarus`) | 90,000 samples from 40 to 60 µs, no unknown; 1 passed |
| netlist smoke case (`make netlist`) | 8 passed, 0 failed |
| line coverage (`tb/top/run.py --coverage`) | 94.6% (5,251 of 5,551 lines), 304 passed, 0 failed |
| full-size cases (`make full`) | 31 passed, 0 failed; latency 76.26 µs (no hopping), 75.82 µs (hopping), 87.09 µs (worst packing) |
| sequencer out of context, seeds 1 to 5 (`make -C tb/unit/sequencer ooc`) | 125.82, 115.82, 122.70, 117.36, 123.41 MHz (100 needed); register file 168.15, 181.39, 183.72, 178.92, 180.80 |
| detector out of context, default and seeds 1 to 5 | 112.23; 106.55, 117.22, 111.21, 116.48, 112.87 MHz (100 needed) |
| flash port out of context, seeds 1 to 3 (`flow/ooc_flash.sh`) | 113.13, 111.22, 113.69 MHz on `dp_clk` (100 needed) |

The four-state, coverage and full-size runs used their own build folders
(`--build`) so that they could run side by side.
