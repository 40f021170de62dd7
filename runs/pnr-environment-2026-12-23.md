# Route and environment, 2026-12-23

`make release` on a clean clone of `1661dc5` (at `/tmp/rel-1.0`, started
with `env -i` and an empty home folder) placed the four seeds of
`make seeds` exactly as recorded, but routed none of them as recorded:

| Seed | release record | clean clone |
|---|---|---|
| 24 | 131 iterations, every clock met, `dp_clk` 79.90 MHz | 75 iterations, `dp_clk` 74.48 MHz (missed) |
| 7 | 99 iterations, every clock met | 15,216 overused wires at iteration 184, stopped by hand |
| 21 | `mem_clk` 99.59 MHz | `dp_clk` 73.43 MHz |
| 23 | link clock 1 100.10 MHz | `dp_clk` 70.81 MHz |

The netlist (SHA-256 `f9e955eb…`), the placed design of seed 24
(`46f39d72…`, router settings included), the LPF, the floorplan script and
every argument were the same in both runs; the routes parted at the first
iteration (94,465 overused wires in the record, 94,565 in the clone). The
same placed design was then routed three times side by side, for three
iterations each: twice from the shell (94,398, 94,398) and once under
`env -i` with only `HOME` and `PATH` (94,439). router2's route is repeatable
from one environment and changes with it, so the folder-name fix of
`runs/pnr-repro-2026-12-23.md` was not enough: its two folders were routed
from the same shell.

`flow/pnr.sh` now starts nextpnr-ecp5 with `env -i`. Routed that way, the
placed design gave 94,439 at iteration 1 from the shell, from another folder
with other variables set in the parent, and from `make -j4`. A placement of
seed 2 under the empty environment was identical to the one of the record
(`d84e6458…` with the router settings). `test_nextpnr_runs_with_an_empty_environment`
checks that nextpnr gets no variable and fails on the script as it was. The
out-of-context runs of the units call nextpnr-ecp5 from their makefiles with
the caller's environment and are not covered by this fix.

## Every seed again

Since the placements do not change, the placed designs of the release
record (golden seeds 1 to 30, upgrade seeds 1 to 24) were routed again with
the routing run of the new `flow/pnr.sh` (same arguments, `env -i`), 15 at a
time. A route was stopped with more than 1,500 overused wires at iteration
40 or later, or more than 100 at iteration 250 or later. The disk filled
for a few minutes at 09:05, while the routes ran, and cut the logs of the
runs that were writing then, so some iteration counts are lost ("log cut");
the clock figures come from each run's `report.json` and nextpnr's exit
status, which were written at the end. The last column is the smallest
setup slack in ns.

Golden image (`IMAGE_ROLE` 0):

| Seed | iterations | dp | eth | mem | link0 | link1 | link2 | link3 | eth_rx | result | slack |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 123 | **69.42** | 133.96 | 114.78 | 151.61 | 151.06 | 145.82 | 147.71 | 171.32 | missed | -1.072 |
| 2 | 97 | 78.70 | 143.55 | 105.37 | 147.06 | 127.52 | 131.08 | 146.24 | 166.72 | every clock met | 0.158 |
| 3 | stopped at 260 (339 overused) | | | | | | | | | not routed | |
| 4 | stopped at 255 (306 overused) | | | | | | | | | not routed | |
| 5 | 69 | 75.65 | 140.53 | **98.34** | 162.05 | 128.30 | 146.56 | 137.65 | 138.48 | missed | -0.169 |
| 6 | 206 | **70.48** | 139.57 | 104.74 | 127.53 | **104.91** | 142.78 | 145.12 | 151.72 | missed | -1.532 |
| 7 | stopped at 170 (1591 overused) | | | | | | | | | not routed | |
| 8 | 123 | **73.32** | 139.82 | 116.95 | 152.70 | 135.50 | 150.29 | 140.92 | 172.18 | missed | -0.306 |
| 9 | 147 | **71.91** | 144.74 | 103.62 | 139.43 | 152.39 | 129.50 | 153.28 | 161.55 | missed | -0.573 |
| 10 | stopped at 245 (1778 overused) | | | | | | | | | not routed | |
| 11 | 70 | 78.02 | 139.98 | 119.46 | 159.26 | 137.95 | 135.81 | 163.37 | 157.01 | every clock met | 0.516 |
| 12 | 75 | **70.96** | 139.66 | 108.61 | 162.73 | 143.68 | 143.25 | 135.10 | 176.93 | missed | -0.759 |
| 13 | stopped at 342 (187 overused) | | | | | | | | | not routed | |
| 14 | 116 | 77.40 | 152.11 | 112.26 | 127.28 | 147.06 | 133.40 | 149.90 | 172.89 | every clock met | 0.143 |
| 15 | 110 | **74.04** | 135.74 | 110.85 | 148.72 | **121.17** | 140.04 | 155.55 | 155.28 | missed | -0.253 |
| 16 | log cut | 80.15 | 150.63 | 104.12 | 140.31 | **121.76** | 149.97 | 137.25 | 165.37 | missed | -0.213 |
| 17 | 224 | **63.84** | 126.41 | **94.36** | 140.35 | 135.46 | 138.64 | 125.14 | 158.15 | missed | -2.330 |
| 18 | 125 | **69.17** | 145.88 | **94.38** | 147.23 | 139.51 | **123.03** | 148.77 | 159.69 | missed | -1.125 |
| 19 | 91 | **72.62** | 149.63 | 105.52 | 159.44 | 140.55 | **122.19** | 132.77 | 141.74 | missed | -0.438 |
| 20 | stopped at 29 (522 overused) | | | | | | | | | not routed | |
| 21 | stopped at 19 (1828 overused) | | | | | | | | | not routed | |
| 22 | stopped at 12 (5766 overused) | | | | | | | | | not routed | |
| 23 | stopped at 6 (17078 overused) | | | | | | | | | not routed | |
| 24 | stopped at 4 (29641 overused) | | | | | | | | | not routed | |
| 25 | stopped before its first routing iteration to free the machine | | | | | | | | | not routed | |
| 26 | stopped before its first routing iteration to free the machine | | | | | | | | | not routed | |
| 27 | stopped before its first routing iteration to free the machine | | | | | | | | | not routed | |
| 28 | stopped before its first routing iteration to free the machine | | | | | | | | | not routed | |
| 29 | stopped before its first routing iteration to free the machine | | | | | | | | | not routed | |
| 30 | stopped before its first routing iteration to free the machine | | | | | | | | | not routed | |

Upgrade image (`IMAGE_ROLE` 1):

| Seed | iterations | dp | eth | mem | link0 | link1 | link2 | link3 | eth_rx | result | slack |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 124 | **62.84** | 150.83 | 103.96 | 140.88 | 153.70 | 137.21 | 144.97 | 161.58 | missed | -2.580 |
| 2 | stopped at 85 (1881 overused) | | | | | | | | | not routed | |
| 3 | 101 | **74.25** | **117.91** | 102.51 | **108.07** | 142.19 | **123.85** | 152.67 | 171.38 | missed | -1.253 |
| 4 | 142 | **69.52** | 138.50 | 101.61 | 148.70 | 135.80 | 137.06 | **124.73** | 179.47 | missed | -1.051 |
| 5 | stopped at 116 (1847 overused) | | | | | | | | | not routed | |
| 6 | 129 | **57.23** | 143.14 | 110.89 | 137.06 | 154.97 | 145.37 | **118.79** | 164.28 | missed | -4.141 |
| 7 | stopped at 247 (174 overused) | | | | | | | | | not routed | |
| 8 | stopped at 179 (1740 overused) | | | | | | | | | not routed | |
| 9 | 86 | **60.49** | 140.25 | **97.11** | 154.51 | 133.05 | 128.73 | 136.43 | 202.02 | missed | -3.198 |
| 10 | stopped at 179 (1653 overused) | | | | | | | | | not routed | |
| 11 | still routing when the release run began (log cut at iteration 187, 92 overused) | | | | | | | | | not finished | |
| 12 | log cut | **68.62** | | | | **122.09** | | | | missed (report cut, the two misses from nextpnr's output) | |
| 13 | stopped at 73 (1672 overused) | | | | | | | | | not routed | |
| 14 | stopped at 125 (1706 overused) | | | | | | | | | not routed | |
| 15 | stopped at 125 (474 overused) | | | | | | | | | not routed | |
| 16 | 148 | **66.32** | 155.04 | **99.94** | 145.50 | 134.34 | 156.37 | 125.25 | 155.09 | missed | -1.745 |
| 17 | log cut | **74.86** | **124.50** | 103.28 | 159.01 | **108.23** | 131.56 | 151.19 | 164.12 | missed | -1.240 |
| 18 | stopped to free the machine for the release run (log cut at iteration 7) | | | | | | | | | not routed | |
| 19 | stopped to free the machine for the release run (log cut at iteration 7) | | | | | | | | | not routed | |
| 20 | stopped to free the machine for the release run (log cut at iteration 7) | | | | | | | | | not routed | |
| 21 | log cut | **68.72** | 140.75 | 110.06 | 141.44 | 149.10 | 135.57 | 140.73 | 175.62 | missed | -1.219 |
| 22 | stopped to free the machine for the release run (log cut at iteration 7) | | | | | | | | | not routed | |
| 23 | log cut | 76.04 | 153.68 | 107.28 | 141.18 | 136.28 | 134.05 | 139.66 | 169.38 | every clock met | 0.182 |
| 24 | log cut | **70.60** | 141.78 | 103.63 | 129.89 | 132.45 | 139.59 | 148.65 | 171.56 | missed | -0.832 |

Of golden seeds 1 to 19, 14 routed and 5 were stopped diverging; 2, 11
and 14 met every clock.
Seed 11 has 0.516 ns on its closest clock (`dp_clk`, 78.02 MHz), 2 has
0.158 ns (link clock 1) and 14 has 0.143 ns (link clock 0). Seeds 20 to 30
were stopped to free the machine for the release run. Of the upgrade seeds,
11 routed and 23 met every clock (0.182 ns, `dp_clk` 76.04 MHz). The misses
are the single long wires of the earlier records.

`SEED` is now 11, and `SEEDS` 11, 1, 2 and 5, the committed seed and the
three lowest of the other seeds that routed; `UPGRADE_SEED` is 23. The
release run of the new commit routes each of them again from its own
placement and is recorded in the release record.
