# Route independent of folder names, 2026-12-23

nextpnr-ecp5 had routed one placement of the upgrade image differently in two
folders, and each route repeated exactly in a folder whose name had the same
length (`runs/pnr-full-2026-12-22-enforced.md`). The release figures then
held only for the folder names of the run that made them, and a clean clone
could not be shown to repeat them.

`flow/pnr.sh` now copies the netlist, the LPF and the floorplan script of a
full-device run into its output folder as `netlist.json`, `pins.lpf` and
`floorplan.py`, and runs both nextpnr-ecp5 calls from that folder with those
names and with `placed.json`, `routed.json`, `report.json` and `pnr.config`
for its outputs. Every argument is the same whatever the checkout path, the
build folder or the seed's folder. The pytest case
`test_route_ignores_folder_names` compares the two calls of runs in folders
`a` and `a-much-longer-folder/seed-27`, and fails on the script as it was
(`test_folder_check_fails_on_the_earlier_script`).

## Run

The netlist of the release flow on the RTL of `8beb22b` (the synthesis that
seeds 27 and 9 met every clock with) was routed on seed 27 twice at once:
from the checkout into `/var/cache/repro/a`, and from a copy of `flow/` and
`constraints/` at another path into
`/var/cache/repro/a-much-longer-folder-name/seed-27`.

| | `a` | `a-much-longer-folder-name/seed-27` |
|---|---|---|
| `placed.json` (MD5) | f5eb3ef3… | f5eb3ef3… |
| router2 iterations | 98 | 98 |
| `routed.json` (MD5) | f4062908… | f4062908… |
| `pnr.config` (MD5) | 6340b4e6… | 6340b4e6… |
| `dp_clk` | 73.09 MHz (fail) | 73.09 MHz (fail) |
| `mem_clk` | 110.49 MHz | 110.49 MHz |
| `eth_clk` | 151.72 MHz | 151.72 MHz |

```
Info: Max frequency for clock                    'mem_clk': 110.49 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock                     'dp_clk': 73.09 MHz (FAIL at 75.00 MHz)
```

The two runs are identical to the byte. With the new names, seed 27 of this
netlist misses `dp_clk` (73.09 MHz), where it met every clock under the old
names (75.53 MHz): the names change the route, as before, but now they are
fixed. Every seed figure from here on is of the new names, and the seeds of
earlier records do not carry over.

Not checked: a different machine or tool build. The tools are the same
binaries in both runs.

Later finding: the two runs above were started from the same shell, and the
route also depends on the environment nextpnr-ecp5 is started from; a clean
clone under `make release` routed the recorded seeds differently until
`flow/pnr.sh` ran nextpnr with an empty environment
(`runs/pnr-environment-2026-12-23.md`).
