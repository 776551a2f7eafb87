# The last late paths of dp_clk and the receive clocks (commits 926eecb and d777d02)

After runs/pnr-6 the late dp_clk sinks were one CORDIC iteration, the frame
sync's inferred squares and the queue's read-slot register, and the receive
clocks missed on a lane's control and on the reset of the status counters.
Two trees were placed and routed with the release flow:

- 926eecb: CORDIC unrolled, squares on the multipliers' own registers, read
  slot picked between two precomputed outcomes (four seeds, `q4` below);
- d777d02: in addition the lane control with one flip-flop per state, a
  reset copy per status counter and the block advance registered in
  acquisition. This was the first start of the release run; it was stopped
  when its routed seeds showed the two paths below (seeds 2 and 4 routed).

| clock | target (MHz) | 926eecb seed 2 | seed 3 | seed 4 | d777d02 seed 2 | seed 4 |
|---|---|---|---|---|---|---|
| dp_clk | 84 | 83.43 | 73.46 | 83.92 | 80.80 | 83.04 |
| rx_a_sclk | 150 | 147.08 | 145.62 | 145.48 | 194.78 | 188.93 |
| rx_b_sclk | 150 | 147.32 | 141.76 | 143.12 | 199.16 | 191.09 |
| tx_sclk | 150 | 202.35 | 161.08 | 156.79 | 183.89 | 155.40 |
| bus_clk | 50 | 83.95 | 60.15 | 69.87 | 68.55 | 72.33 |

No seed shows a hold violation, and every crossing is within its bound
(with the routed report for the reset-synchronizer sinks). On d777d02:

```
Info: 	          MULT18X18D:     120/    156    76%
Info: 	          TRELLIS_FF:   46884/  83640    56%
Info: 	        TRELLIS_COMB:   60638/  83640    72%
Info: Router2 time 300.65s
```

The receive clocks gained 40 to 50 MHz from the lane control, and both close
with a quarter to spare. On 926eecb every late dp_clk sink was in the queue:
the block advance was a 12-bit offset compare in the datapath that reached
the queue at 9.7 ns over three routes across the die (seed 3):

```
 clk-to-q  0.40   0.40 core.datapath.u_acquisition.out_offset_TRELLIS_FF_Q_5
 routing   3.04   3.43 core.datapath.vector_offset[1]
 routing   3.59   7.20 core.register_bus.queue.tentative_advance_LUT4_Z_D[2]
 routing   2.30   9.68 core.tentative_advance
 ...
 setup     0.00  13.61 core.register_bus.queue.write_slot_TRELLIS_FF_Q_1
```

Acquisition now registers the advance with the vector (7edbb91). On d777d02
two sinks were left. On seed 4 the read slot was reached through the retire
compare, the count and the reached flags (12.04 ns); on seed 2 the W entry
multiplexer of the tentative path took its select from one LUT over a 9.36 ns
route (12.38 ns). The read slot is now counted from the head before the
retire, which gives the same slot because reached sets form a prefix of the
queue, and W takes its set load from four kept copies (80b5a2b).

## What failed or went unchecked

- dp_clk misses on every routed seed, by 0.1 to 1.0 ns on four of them.
- On d777d02 router2 did not converge on seeds 1 and 3: overuse fell to 364
  and 194 wires after 34 and 75 iterations and then rose again past 1,000
  and 800. Seed 3 of the previous tree (runs/pnr-6) behaved the same. The
  runs were stopped; pnr.sh now stops nextpnr after 45 minutes so that such a
  seed reads as not routed. Where the overuse sits was not measured.
- Seed 1 of 926eecb was stopped in routing to free the cores.
- The release checks on d777d02 stopped with the run; netlist-smoke failed
  to compile on the first start (371c0c7), because the aligner's registered
  pairing flag is merged away by synthesis (fixed in the netlist testbench,
  d777d02).

![Placement, d777d02 seed 4](placement.png)

Tentative path orange, estimator red, final path blue, block buffer green,
smoother cyan, acquisition purple, receive links olive and brown, transmit
link pink, register bus grey. Row 0 is at the top.
