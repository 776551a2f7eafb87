# Tentative path, out of context

`make ooc-paths` synthesizes `pnt_tentative_path` alone
(`synth_ecp5 -nowidelut`, `TAG_WIDTH = 1`), then places and routes it with
nextpnr-ecp5 0.11.1 for the LFE5U-85F, CABGA381, speed grade 8, out of
context with the static placer and an 84 MHz clock, on seeds 1 and 2. The goal
for a unit alone is about 112 MHz. `flow/ooc_paths_summary.py` fails the run
below 84 MHz, with other than 48 multipliers, or with any multiplier that is
not a placed `pnt_multiply` inside the equalizer.

| run | design | seed | LUT4 (carry) | FF | MULT18X18D | Fmax after routing |
|---|---|---|---|---|---|---|
| 1 | first complete path | 1 | 13,164 (5,854) | 12,265 | 48 | 109.4 MHz |
| 2 | slicer bounds from a table, corner registered | 1 | 13,115 (5,837) | 12,269 | 48 | 109.5 MHz |
| 3 | multipliers with their own registers | 1 | 13,154 (5,828) | 9,767 | 48 | 109.1 MHz |
| 4 | W change found by registered group compares | 1 | 13,019 (5,830) | 9,835 | 48 | 117.2 MHz |
| 5 | angle select inverted inside the carry LUTs | 1 | 13,029 (5,833) | 9,835 | 48 | 150.1 MHz |
| 6 | same design | 2 | 13,029 (5,833) | 9,835 | 48 | 136.9 MHz |
| 7 | tree of commit f25fad8, before the stream slicer | 1 | 13,152 (5,843) | 10,827 | 48 | 146.7 MHz |
| 8 | stream slicer with the corner rule of 2048-QAM, two stages | 1 | 13,555 (5,943) | 11,204 | 48 | 144.1 MHz |

LUT4 counts the carry cells twice, because a CCU2C fills both LUTs of a
slice. nextpnr reports 15,239 TRELLIS_COMB for run 5, which adds the cells it
inserts to feed carry chains and route signals through.

Run 1 missed the goal in the slicer. Its worst path went from the delayed mode
through the outer level, its negation, the compare and the clamp to the index
adder, three carry chains in a row. Run 2 reads the clamp bounds of each mode
from a table and registers the known-point corner and its negation a cycle
early.

Run 2 then missed it at the multipliers. Yosys maps a product to MULT18X18D
without the cell's registers, and the placer put the fabric registers 30 and
46 columns away from the multiplier:

    routing 2.38  coef_sum (62,57) -> MULT18X18D A6 (32,58)
    logic   3.07  MULT18X18D A6 -> P8
    routing 3.29  MULT18X18D P8 -> k1 (78,57)

Run 3 places MULT18X18D through `pnt_multiply` with its input and output
registers on CLK0, which also moved 2,500 registers into the multipliers.
The worst path became the change detector of `W`, a 544-bit compare reduced
through five LUT levels spread over the die (1.66 ns logic, 7.51 ns routing)
into the enable of the countdown. Run 4 registers the compares of 8-bit groups
and shortens the countdown by one.

Run 4 met the goal at 117.2 MHz. Its worst path was two angle iterations of a
transmit rotator, where yosys had put an inverter on the select of the second
chain and the placer put it 25 columns away (2.15 ns and 2.29 ns of
routing). Run 5 gives `pnt_add_subtract` a select level, so the inverted
select goes into the LUT function of every carry cell. The worst path is now
two iterations of a transmit vector:

    Info: 2.60 ns logic, 4.06 ns routing
    Info: Max frequency for clock 'clk': 150.08 MHz (PASS at 84.00 MHz)

Run 6 changed only the seed. It placed at 119.5 MHz and routed at
136.9 MHz, with the worst path again two iterations of a transmit vector
(2.60 ns logic, 4.70 ns routing).

After run 6 the unused cascade inputs of MULT18X18D were tied to zero in
`pnt_multiply`, to clear the unconnected-port warnings of the top-level
synthesis. They are not selected while SOURCEA and SOURCEB are low, so the
netlist was not placed again.

Runs 7 and 8 time the slicer of 2048-QAM, which decides a stream at a time
and takes a second stage for the corner rule, against the tree just before
it. Both ran `OUT=... TOP=pnt_tentative_path SEED=1 flow/ooc_paths.sh`, the
same with `SEED=2`, and `pnt_final_path` on seed 1. The slicer is on neither worst path, which stays
the equalizer's round and saturate:

    run 7  Max frequency for clock 'clk': 146.65 MHz (PASS at 84.00 MHz)
           u_equalizer.sum1_i[2] -> u_equalizer.u_i, 2.89 ns logic, 3.93 ns routing
    run 8  Max frequency for clock 'clk': 144.13 MHz (PASS at 84.00 MHz)
           u_equalizer.sum1_i[3] -> u_equalizer.u_i, 2.63 ns logic, 4.31 ns routing

| path | run | LUT4 (carry) | FF | Fmax after routing |
|---|---|---|---|---|
| tentative | 7 | 13,152 (5,843) | 10,827 | 146.7 MHz |
| tentative | 8 | 13,555 (5,943) | 11,204 | 144.1 MHz |
| tentative, seed 2 | 7 | 13,152 (5,843) | 10,827 | 157.8 MHz |
| tentative, seed 2 | 8 | 13,555 (5,943) | 11,204 | 157.1 MHz |
| final | 7 | 8,545 (3,972) | 6,610 | 159.6 MHz |
| final | 8 | 9,006 (4,076) | 6,886 | 146.7 MHz |

On the final path the worst path is the same equalizer round and saturate
in both runs, with 2.58 ns logic and 4.24 ns routing in run 8 against 2.49
and 3.78 ns in run 7. On seed 2 the tentative path's worst path is again the
equalizer's. The final path was not run on seed 2.

Run 9 adds the equalizer's total ``P0 + P1`` in the stage of the partial
sums, so the output stage holds only the rounding and saturation. In the
second release's run 2 the tentative equalizer's output, with the total
and the saturation in one stage, was the worst `dp_clk` path of seed 3. The
latency stays five cycles and `unit-equalizer` compares both variants with
the model without a mismatch. Both paths ran on seed 1 only:

    run 9  tentative  Max frequency for clock 'clk': 150.97 MHz (PASS at 84.00 MHz)
                      g_transmit[0].u_rotators ... subtract_y -> g_vector[1].x[1], 2.55 ns logic, 4.08 ns routing
    run 9  final      Max frequency for clock 'clk': 153.89 MHz (PASS at 84.00 MHz)
                      u_equalizer.total_i[2] -> u_equalizer.u_i, 2.08 ns logic, 4.42 ns routing

| path | run | LUT4 | CCU2C | FF | Fmax after routing |
|---|---|---|---|---|---|
| tentative | 9 | 2,190 | 5,807 | 11,036 | 151.0 MHz (144.1 in run 8) |
| final | 9 | 1,927 | 3,804 | 6,582 | 153.9 MHz (146.7 in run 8) |

The tentative path's worst path is now a rotator stage, and the final
path's is still the equalizer's rounding, 0.5 ns shorter in logic.

Not checked: hold timing, the input and output paths at the unit's ports,
placement next to the other units and on the multiplier row that the floorplan
gives the tentative equalizer, and the bitstream, because an out-of-context
netlist has no I/O. The register behaviour of MULT18X18D in `pnt_multiply` is
not simulated, because yosys ships no model of the cell.
