# Receive link out of context

`make ooc-lanes` synthesizes `pnt_rx_link` alone with `synth_ecp5 -nowidelut`
and places and routes it with `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --placer static`, with `rx_sclk` constrained to 200 MHz and
`dp_clk` to 112 MHz, a third above their 150 and 84 MHz.

`IDDRX2F` and `DELAYF` cannot be placed out of context (nextpnr: "DELAYF must
be connected directly to top level input or output"), so fabric stand-ins take
their place: `DELAYF` passes its input through and `IDDRX2F` becomes four
flops on `sclk`. The real cells register their outputs on `sclk` as well, so
the fabric paths are the same, but the paths from the I/O cells into the
fabric are not timed here.

The first run failed at 141 MHz. Yosys merged the identical superframe
counters of the eight lanes, and the lane control compared that counter with
the candidate positions and acted on the result in the same cycle, seven
LUTs deep. We registered the position checks, split the run bookkeeping over
two cycles, registered the link's slot checks, the lane aligned flags and the
loss pulse, and computed the deskew buffer's non-empty flag without the level
adder.

| change | rx_sclk | dp_clk |
|---|---|---|
| first run | 141.3 MHz | 201.7 MHz |
| lane position checks registered | 150.0 MHz | 216.9 MHz |
| slot checks registered | 155.4 MHz | 189.0 MHz |
| aligned flags and loss pulse registered | 169.1 MHz | 272.9 MHz |
| non-empty flag without the adder | 185.9 MHz | 254.2 MHz |
| deskew start registered | 183.7 MHz | 261.4 MHz |

The last run:

```
Info:     Total LUT4s:      4111/83640     4%
Info:      Total DFFs:      2340/83640     2%
Info: 	              DP16KD:       2/    208     0%
Info: Max frequency for clock  'dp_clk': 261.44 MHz (PASS at 112.01 MHz)
ERROR: Max frequency for clock 'rx_sclk': 183.69 MHz (FAIL at 200.00 MHz)
Info: Max delay posedge rx_sclk -> posedge dp_clk : 2.32 ns
```

`rx_sclk` meets its own 150 MHz with 22% to spare but misses the 200 MHz aim.
The worst path now runs from the lane word registers through the deskew
buffer's write enable into the 5-bit level counter (1.67 ns logic, 3.77 ns
routing, 5.44 ns). Replacing the level counter by 5-bit pointers with a wrap
bit would remove the carry chain from that path. This has not been tried.

`pnt_rx_clock_control` alone, with its divider clock constrained to 400 MHz,
reaches 499 MHz on the divider and 298 MHz on `dp_clk`. `pnt_tx_link` was not
timed out of context in this run; `ooc-tx-link` now does that (the lanes
chapter).

## Later runs

After the per-lane reset copies, the registered counter flags and the
restructured lane control (one flip-flop per state, decisions registered a
cycle ahead), the same target on the same netlist flow gave:

| tree | seed 1 | seed 2 | LUT4 | DFF |
|---|---|---|---|---|
| reset copies and counter flags | 196.39 MHz | 194.29 MHz | 4085 | 2466 |
| lane control restructured, FIFO write condition registered | 229.52 MHz | 220.56 MHz | 3501 | 2548 |

The worst path is now the link's deskew buffer pointer (4.36 ns on seed 1,
4.53 ns on seed 2); in a lane the worst arrival is 3.98 ns. Seed 2 was run by
hand with `--seed 2` on the same netlist.
