# Crossing check by named rows, 2026-12-25

The crossing check took a routed crossing as listed when any row of the
specification's Clock crossings table joined its two domains. The 6-bit
`n_rb` into each link clock (`chain[k].receiver.n_rb_sync`, one
synchronizer per bit) had no row and passed under "restart, async reset",
and any later bus between two listed domains would have passed as well.

The table now names, in a last column, the synchronizer, FIFO or held
signal of every row, and `flow/cdc_check.py` lists a crossing only under a
row that names it with the same domains, the same link and a method that
agrees. Rows were added for `n_rb` and for five crossings that had been
listed by their domain pair alone (gear reset, the two reset-seen
synchronizers of the host port, the `DOMAIN_RESET` requests into `eth_clk`
and `mem_clk`, PLL lock on the LEDs), and the receive row of pairing and
delay taps was split by method.

## Runs

`tests/flow`: 230 passed; 19 of the new tests fail on the earlier checker
(planted bus from `dp_clk` to `link_clk[0]` that no row names, the `n_rb`
row removed, a synchronizer of another link, wrong method per kind,
unreadable cells, the old four-column table).

On the routed seed 29 of the upgrade search of `c07b1f3` (placed and routed
by the flow, missed `dp_clk` and link clock 2, so not a release seed):

```
dp_clk       link_clk[0]   chain[0].receiver.n_rb_sync    6  2 flops  1.978  0.476  8.000  pass
dp_clk       link_clk[3]   chain[3].receiver.n_rb_sync    6  2 flops  2.235  0.993  8.000  pass
97 passed, 0 failed
```

Every row and every name of the table listed a crossing. The same run
against a copy of the specification without the `n_rb` row:

```
FAIL  dp_clk -> link_clk[0]  chain[0].receiver.n_rb_sync: no row of the Clock crossings table names chain[0].receiver.n_rb_sync
```

## Left as they are

The row "receive reset, reset synchronizer" has no bound in the table,
while the check bounds that crossing at 8 ns like any crossing not from
`ref_clk`; the routed delay is within both. The two "requests and
responses" rows list their response FIFOs through the return path of a
FIFO row, although those FIFOs carry data the other way.
