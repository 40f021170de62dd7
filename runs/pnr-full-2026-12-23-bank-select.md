# Full device: the detector's component selected inside the bank

The second headroom round aimed at wire demand between the chains and the
detector. Each bank registered a 288-bit detector-side word from its block
RAMs, and the chain then selected one 24-bit component of each antenna into
a 96-bit register. The change moved the selection into the bank: per
antenna a six-bit select (half and component) decoded a cycle ahead, two
LUTs from the block RAM outputs into a 96-bit register, with the chain's
96-bit register kept as the second stage, so the detector still gets its
data 4 cycles after the address. The engine side is unchanged. The DP16KD
output register was not used: in 512 x 36 mode each half has one read port
shared by the engine and the detector, and the register would have added a
cycle on the engine side too.

## Checks

On both versions below: `make lint` clean, `make unit-engine` 162,724
passed (the bench sends a component with each read and checks 96 bits),
engine planted faults 12 of 12 caught (one replaced, one added for the
component offset), and the top-level cases `top_smoke`, `top_ci_traffic`,
`top_ci_dr2_stale` and `top_ci_latency` 43 passed. `make unit-detector`
(first version) 1,839 passed in Verilator and Icarus.

| | LUT4 | CCU2C | Flip-flops | LUT equivalents |
|---|---|---|---|---|
| RTL of `8beb22b` | 39,967 | 8,785 | 54,979 | 58,479 |
| first version | 39,508 | 8,783 | 54,295 | 58,016 |
| second version (a `keep` word so each first-level LUT reads the two outputs of one block) | 39,502 | 8,782 | 54,295 | 58,008 |

The engine and bank pair out of context at 100 MHz, with the heap placer
(the static placer's flip-flop overlap stayed at 22.3% after 17,000
iterations), seeds 1 to 3: 143.31 to 150.49 MHz before, 111.64 to 117.55
for the first version, 119.76 to 125.38 for the second. The worst path is
the 5.05 ns block RAM clock to output, two LUTs, into `partial_data`.

## Seeds

Seeds 1 to 8 of the first version's netlist were placed and routed in the
release flow of that round (before the route worked on fixed file names).
router2 fell to 1,166 to 2,111 overused wires at iterations 33 to 40 and
then climbed; the runs were ended at these counts:

| Seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| iteration | 65 | 66 | 63 | 62 | 65 | 73 | 71 | 71 |
| overused wires | 20,349 | 26,140 | 22,513 | 27,699 | 22,251 | 24,498 | 24,761 | 21,400 |

On the RTL before, the same seeds had 237 to 444 overused wires at
iteration 30 and converged in 67 to 109 iterations. The cause was not
found. On seed 7 the cells in the bank regions did not grow (6,304, 6,478,
6,405 and 6,724 logic cells before, 6,195, 6,489, 6,282 and 6,707 after),
total wirelength fell slightly (592,511 to 591,911 tiles), and block RAM
output nets were 12.1 tiles long on average before and 12.2 after; the
bank's own nets grew by 700 to 1,600 tiles per bank as its output register
now drives the wire to the chain. router2's heat map was not taken.

The second version's eight seeds were ended in placement before any
result, so whether it routes is not known. The change is not kept; no seed
routed, so there are no clock figures or placement picture.
