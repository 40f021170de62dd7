# Full device: the detector's component selected inside the bank

The second headroom round aimed at wire demand between the chains and the
detector. Each bank registered a 288-bit detector-side word from its block
RAMs, and the chain then selected one 24-bit component of each antenna into
a 96-bit register. The change moved the selection into the bank: per
antenna a select decoded a cycle ahead from the bank half and the
component, two LUTs from the block RAM outputs into a 96-bit register, so
that 192 flip-flops and 192 wires per chain went away with the read latency
unchanged.

## Result

Synthesis of the change gave 39,502 LUT4, 8,782 CCU2C and 54,295
flip-flops, against 39,967, 8,785 and 54,979 for the RTL of `8beb22b`
(−684 flip-flops). Seeds 1 to 8 were placed and routed in the release flow
of that round (before the route worked on fixed file names). router2
diverged on all eight:

| Seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| iteration | 65 | 66 | 63 | 62 | 65 | 73 | 71 | 71 |
| overused wires | 20,349 | 26,140 | 22,513 | 27,699 | 22,251 | 24,498 | 24,761 | 21,400 |

The runs were stopped at those iterations. On the RTL before, every seed of
fourteen converged in 67 to 131 iterations, and converging runs had 300 to
430 overused wires at iteration 30. The cause was not traced: the two LUTs
sit beside the block RAM outputs of every bank, in rows that hold the
banks' own logic, and the placer put more logic there. The change is not
kept. Its bench results and out-of-context figures are not recorded here,
no placement picture was kept, and no seed was routed to its end.
