# Release run on commit 960c7a4

| check | result | seconds |
|---|---|---|
| timing-closure | fail | 2204 |
| release-image | pass | 100 |
| netlist-smoke | pass | 3203 |
| fourstate | pass | 31 |
| fourstate-unreset | pass | 29 |
| coverage | pass | 661 |
| top-sim-full | pass | 157 |
| top-sim-outage | pass | 139 |

## Seed 1 (committed seed)

```
clock        target  achieved  margin
bus_clk       50.00     75.47   50.9%  ok
dp_clk        84.01     89.74    6.8%  ok
rx_a_clk     300.03    470.37   56.8%  ok
rx_a_sclk    150.01    162.89    8.6%  ok
rx_b_clk     300.03    499.00   66.3%  ok
rx_b_sclk    150.01    176.43   17.6%  ok
tx_sclk      150.01    235.90   57.3%  ok
hold: no violations reported
```
```
                        worst path core.rx_b_control.dp_reset_TRELLIS_FF_Q.Q -> core.rx_b_link.crossing.write_reset_sync.stages_TRELLIS_FF_Q_1.LSR
    dp_clk -> tx_sclk       5.27n    6.67n  FIFO memory and Gray write pointer, FIFO reset  ok
                        worst path core.register_bus.dp_handshake.far_reset_TRELLIS_FF_Q.Q -> core.tx_link.crossing.read_reset_sync.stages_TRELLIS_FF_Q_1.LSR
  rx_a_clk -> dp_clk        0.91n    3.33n  activity divider into the toggle synchronizer  ok
                        worst path core.rx_a_control.toggle_synchronizer.in_TRELLIS_FF_Q.Q -> core.rx_a_control.toggle_synchronizer.stages_TRELLIS_FF_Q.M
 rx_a_sclk -> dp_clk        2.24n    6.67n  FIFO memory and Gray write pointer, link status  ok
                        worst path core.rx_a_link.fifo_reset_sync.reset_out_TRELLIS_FF_Q.Q -> core.rx_a_link.crossing.read_reset_sync.stages_TRELLIS_FF_Q_1.LSR
  rx_b_clk -> dp_clk        0.94n    3.33n  activity divider into the toggle synchronizer  ok
                        worst path core.rx_b_control.toggle_synchronizer.in_TRELLIS_FF_Q.Q -> core.rx_b_control.toggle_synchronizer.stages_TRELLIS_FF_Q.M
 rx_b_sclk -> dp_clk        2.44n    6.67n  FIFO memory and Gray write pointer, link status  ok
                        worst path core.rx_b_link.fifo_reset_sync.reset_out_TRELLIS_FF_Q.Q -> core.rx_b_link.crossing.read_reset_sync.stages_TRELLIS_FF_Q_1.LSR
   tx_sclk -> bus_clk       3.07n    6.67n  handshake acknowledge and snapshot data  ok
                        worst path resets.tx_sync.reset_out_TRELLIS_FF_Q.Q -> core.register_bus.tx_handshake.near_reset_sync.stages_TRELLIS_FF_Q_1.LSR
   tx_sclk -> dp_clk        2.85n    6.67n  Gray read pointer, FIFO reset  ok
                        worst path core.tx_link.tx_reset_sync.reset_out_TRELLIS_FF_Q.Q -> core.tx_link.crossing.write_reset_sync.stages_TRELLIS_FF_Q_1.LSR
19 crossings, 0 over their bound
```
```
Info: 	              DP16KD:      57/    208    27%
Info: 	          MULT18X18D:     120/    156    76%
Info: 	          TRELLIS_FF:   47129/  83640    56%
Info: 	        TRELLIS_COMB:   60746/  83640    72%
Info: 	        TRELLIS_RAMW:     297/  10455     2%
```

## Seed 2

```
clock        target  achieved  margin
bus_clk       50.00     70.65   41.3%  ok
dp_clk        84.01     81.57   -2.9%  FAIL
rx_a_clk     300.03    479.62   59.9%  ok
rx_a_sclk    150.01    174.43   16.3%  ok
rx_b_clk     300.03    516.53   72.2%  ok
rx_b_sclk    150.01    183.28   22.2%  ok
tx_sclk      150.01    233.15   55.4%  ok
hold: no violations reported
```
```
                        other sinks 4.14n against 6.67n (rx_b_data[6]$tr_io$IOL.LSR)  ok
    dp_clk -> tx_sclk       3.77n    6.67n  FIFO memory and Gray write pointer, FIFO reset  ok
                        worst path core.register_bus.dp_handshake.far_reset_TRELLIS_FF_Q.Q -> core.tx_link.crossing.read_reset_sync.stages_TRELLIS_FF_Q_1.LSR
  rx_a_clk -> dp_clk        0.91n    3.33n  activity divider into the toggle synchronizer  ok
                        worst path core.rx_a_control.toggle_synchronizer.in_TRELLIS_FF_Q.Q -> core.rx_a_control.toggle_synchronizer.stages_TRELLIS_FF_Q.M
 rx_a_sclk -> dp_clk        2.36n    6.67n  FIFO memory and Gray write pointer, link status  ok
                        worst path core.rx_a_link.fifo_reset_sync.reset_out_TRELLIS_FF_Q.Q -> core.rx_a_link.crossing.read_reset_sync.stages_TRELLIS_FF_Q_1.LSR
  rx_b_clk -> dp_clk        0.91n    3.33n  activity divider into the toggle synchronizer  ok
                        worst path core.rx_b_control.toggle_synchronizer.in_TRELLIS_FF_Q.Q -> core.rx_b_control.toggle_synchronizer.stages_TRELLIS_FF_Q.M
 rx_b_sclk -> dp_clk        2.68n    6.67n  FIFO memory and Gray write pointer, link status  ok
                        worst path core.rx_b_link.fifo_reset_sync.reset_out_TRELLIS_FF_Q.Q -> core.rx_b_link.crossing.read_reset_sync.stages_TRELLIS_FF_Q_1.LSR
   tx_sclk -> bus_clk       2.23n    6.67n  handshake acknowledge and snapshot data  ok
                        worst path resets.tx_sync.reset_out_TRELLIS_FF_Q.Q -> core.register_bus.tx_handshake.near_reset_sync.stages_TRELLIS_FF_Q_1.LSR
   tx_sclk -> dp_clk        2.06n    6.67n  Gray read pointer, FIFO reset  ok
                        worst path core.tx_link.tx_reset_sync.reset_out_TRELLIS_FF_Q.Q -> core.tx_link.crossing.write_reset_sync.stages_TRELLIS_FF_Q_1.LSR
19 crossings, 0 over their bound
```
```
Info: 	              DP16KD:      57/    208    27%
Info: 	          MULT18X18D:     120/    156    76%
Info: 	          TRELLIS_FF:   47129/  83640    56%
Info: 	        TRELLIS_COMB:   60746/  83640    72%
Info: 	        TRELLIS_RAMW:     297/  10455     2%
```

## Seed 3

```
clock        target  achieved  margin
bus_clk       50.00     70.16   40.3%  ok
dp_clk        84.01     89.12    6.1%  ok
rx_a_clk     300.03    479.62   59.9%  ok
rx_a_sclk    150.01    182.08   21.4%  ok
rx_b_clk     300.03    499.00   66.3%  ok
rx_b_sclk    150.01    187.30   24.9%  ok
tx_sclk      150.01    204.71   36.5%  ok
hold: no violations reported
```
```
                        worst path core.rx_b_control.dp_reset_TRELLIS_FF_Q.Q -> core.rx_b_link.crossing.write_reset_sync.stages_TRELLIS_FF_Q_1.LSR
    dp_clk -> tx_sclk       4.17n    6.67n  FIFO memory and Gray write pointer, FIFO reset  ok
                        worst path core.register_bus.dp_handshake.far_reset_TRELLIS_FF_Q.Q -> core.tx_link.crossing.read_reset_sync.stages_TRELLIS_FF_Q_1.LSR
  rx_a_clk -> dp_clk        1.02n    3.33n  activity divider into the toggle synchronizer  ok
                        worst path core.rx_a_control.toggle_synchronizer.in_TRELLIS_FF_Q.Q -> core.rx_a_control.toggle_synchronizer.stages_TRELLIS_FF_Q.M
 rx_a_sclk -> dp_clk        2.00n    6.67n  FIFO memory and Gray write pointer, link status  ok
                        worst path core.rx_a_link.fifo_reset_sync.reset_out_TRELLIS_FF_Q.Q -> core.rx_a_link.crossing.read_reset_sync.stages_TRELLIS_FF_Q_1.LSR
  rx_b_clk -> dp_clk        0.91n    3.33n  activity divider into the toggle synchronizer  ok
                        worst path core.rx_b_control.toggle_synchronizer.in_TRELLIS_FF_Q.Q -> core.rx_b_control.toggle_synchronizer.stages_TRELLIS_FF_Q.M
 rx_b_sclk -> dp_clk        1.82n    6.67n  FIFO memory and Gray write pointer, link status  ok
                        worst path core.rx_b_link.fifo_reset_sync.reset_out_TRELLIS_FF_Q.Q -> core.rx_b_link.crossing.read_reset_sync.stages_TRELLIS_FF_Q_1.LSR
   tx_sclk -> bus_clk       2.26n    6.67n  handshake acknowledge and snapshot data  ok
                        worst path resets.tx_sync.reset_out_TRELLIS_FF_Q.Q -> core.register_bus.tx_handshake.near_reset_sync.stages_TRELLIS_FF_Q_1.LSR
   tx_sclk -> dp_clk        2.47n    6.67n  Gray read pointer, FIFO reset  ok
                        worst path core.tx_link.tx_reset_sync.reset_out_TRELLIS_FF_Q.Q -> core.tx_link.crossing.write_reset_sync.stages_TRELLIS_FF_Q_1.LSR
19 crossings, 0 over their bound
```
```
Info: 	              DP16KD:      57/    208    27%
Info: 	          MULT18X18D:     120/    156    76%
Info: 	          TRELLIS_FF:   47129/  83640    56%
Info: 	        TRELLIS_COMB:   60746/  83640    72%
Info: 	        TRELLIS_RAMW:     297/  10455     2%
```

## Seed 4

```
clock        target  achieved  margin
bus_clk       50.00     92.45   84.9%  ok
dp_clk        84.01     81.68   -2.8%  FAIL
rx_a_clk     300.03    499.00   66.3%  ok
rx_a_sclk    150.01    179.50   19.7%  ok
rx_b_clk     300.03    499.00   66.3%  ok
rx_b_sclk    150.01    171.56   14.4%  ok
tx_sclk      150.01    209.12   39.4%  ok
hold: no violations reported
```
```
                        other sinks 3.23n against 6.67n (rx_b_data[7]$tr_io$IOL.LSR)  ok
    dp_clk -> tx_sclk       4.04n    6.67n  FIFO memory and Gray write pointer, FIFO reset  ok
                        worst path core.register_bus.dp_handshake.far_reset_TRELLIS_FF_Q.Q -> core.tx_link.crossing.read_reset_sync.stages_TRELLIS_FF_Q_1.LSR
  rx_a_clk -> dp_clk        1.38n    3.33n  activity divider into the toggle synchronizer  ok
                        worst path core.rx_a_control.toggle_synchronizer.in_TRELLIS_FF_Q.Q -> core.rx_a_control.toggle_synchronizer.stages_TRELLIS_FF_Q.M
 rx_a_sclk -> dp_clk        2.75n    6.67n  FIFO memory and Gray write pointer, link status  ok
                        worst path core.rx_a_link.fifo_reset_sync.reset_out_TRELLIS_FF_Q.Q -> core.rx_a_link.crossing.read_reset_sync.stages_TRELLIS_FF_Q_1.LSR
  rx_b_clk -> dp_clk        0.91n    3.33n  activity divider into the toggle synchronizer  ok
                        worst path core.rx_b_control.toggle_synchronizer.in_TRELLIS_FF_Q.Q -> core.rx_b_control.toggle_synchronizer.stages_TRELLIS_FF_Q.M
 rx_b_sclk -> dp_clk        1.89n    6.67n  FIFO memory and Gray write pointer, link status  ok
                        worst path core.rx_b_link.fifo_reset_sync.reset_out_TRELLIS_FF_Q.Q -> core.rx_b_link.crossing.read_reset_sync.stages_TRELLIS_FF_Q_1.LSR
   tx_sclk -> bus_clk       1.83n    6.67n  handshake acknowledge and snapshot data  ok
                        worst path resets.tx_sync.reset_out_TRELLIS_FF_Q.Q -> core.register_bus.tx_handshake.near_reset_sync.stages_TRELLIS_FF_Q_1.LSR
   tx_sclk -> dp_clk        3.01n    6.67n  Gray read pointer, FIFO reset  ok
                        worst path core.tx_link.tx_reset_sync.reset_out_TRELLIS_FF_Q.Q -> core.tx_link.crossing.write_reset_sync.stages_TRELLIS_FF_Q_1.LSR
19 crossings, 0 over their bound
```
```
Info: 	              DP16KD:      57/    208    27%
Info: 	          MULT18X18D:     120/    156    76%
Info: 	          TRELLIS_FF:   47129/  83640    56%
Info: 	        TRELLIS_COMB:   60746/  83640    72%
Info: 	        TRELLIS_RAMW:     297/  10455     2%
```

## top-sim-full

```
timeout 900 build/toptb/full/tb_top case=tests/cases/top-full.txt name=top-sim-full plant=0 > build/toptb/top-sim-full.log 2>&1; status=$?; grep -v '^top-sim-full: [0-9.]* us, phase' build/toptb/top-sim-full.log | tail -n 40; test $status -eq 0 && grep -q '^top-sim-full passed$' build/toptb/top-sim-full.log
top-sim-full: 123970 label vectors compared, 123970 matched, 0 errors
top-sim-full passed
```

## top-sim-outage

```
timeout 900 build/toptb/full/tb_top case=tests/cases/top-outage.txt name=top-sim-outage plant=0 > build/toptb/top-sim-outage.log 2>&1; status=$?; grep -v '^top-sim-outage: [0-9.]* us, phase' build/toptb/top-sim-outage.log | tail -n 40; test $status -eq 0 && grep -q '^top-sim-outage passed$' build/toptb/top-sim-outage.log
     phase         start us length us   outputs  skipped   lat min   lat max resume us   rate M/s
top-sim-outage: 158125 label vectors compared, 158125 matched, 0 errors
top-sim-outage passed
```

## netlist-smoke

```
  test $status -eq 0 && grep -q '^netlist-smoke passed$' build/release/netlist/netlist-smoke.log \
  && grep -q '^netlist-smoke: transmit decoder aligned' build/release/netlist/netlist-smoke.log
netlist-smoke: transmit decoder aligned, 36892 data slots
netlist-smoke: 7192 label vectors compared, 7192 matched, 0 errors
netlist-smoke passed
```

## fourstate

```
fourstate: 235 signals checked
fourstate: resets released by 10969093 ps, checking from 11152595 ps
fourstate: bus status 00000000
fourstate: 16840 samples of 235 signals, 0 samples with an unknown bit
fourstate passed
```

## fourstate-unreset

```

```

## coverage

```
rm -rf build/release/coverage/data build/release/coverage/failed
    || echo $run >> build/release/coverage/failed; \
    || echo "$run (no coverage written)" >> build/release/coverage/failed; \
total                                          3180        72     3057    98.4%
total with the excluded lines counted as missed: 96.1%
top-level testbench alone: 98.4% against a target of 90% in total and in every file, FAILED
  --target 90 --title "all testbenches" --uncovered build/release/coverage/uncovered.txt \
  if [ -s build/release/coverage/failed ]; then echo "failed or without coverage:" $(cat build/release/coverage/failed); exit 1; fi; \
all testbenches
total                                          3180        73     3091    99.5%
total with the excluded lines counted as missed: 97.2%
all testbenches: 99.5% against a target of 90% in total and in every file, passed
```

## release-image

```
ok    jump table in the last page points at the golden image
ok    golden image and jump table lie in the protected half
ok    primary slot ends on a sector boundary below the protected half
ok    golden image does not share a sector with the jump table
ok    intact: boots primary
ok    primary erased: boots golden
ok    primary cut after 64 bytes: boots golden
ok    primary cut after 344462 bytes: boots golden
ok    primary cut after 688925 bytes: boots golden
ok    primary cut after 1377842 bytes: boots golden
ok    one bit flipped in the primary: boots golden
0 boot plan failures
```

Closure bar (committed seed 1 and at least one other seed): met; seeds that close: 1, 3

3 of the items above failed or did not run
