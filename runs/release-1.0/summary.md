# Release run on commit 46aa481

| check | result | seconds |
|---|---|---|
| timing-closure | fail | 3032 |
| release-image | pass | 65 |
| netlist-smoke | pass | 2813 |
| fourstate | pass | 24 |
| fourstate-unreset | pass | 36 |
| coverage | pass | 233 |
| top-sim-full | pass | 123 |
| top-sim-outage | pass | 122 |

## Seed 1

```
clock        target  achieved  margin
bus_clk       50.00     80.04   60.1%  ok
dp_clk        84.01     92.77   10.4%  ok
rx_a_clk     300.03    452.08   50.7%  ok
rx_a_sclk    150.01    178.79   19.2%  ok
rx_b_clk     300.03    475.51   58.5%  ok
rx_b_sclk    150.01    171.88   14.6%  ok
tx_sclk      150.01    148.68   -0.9%  FAIL
hold: no violations reported
```
```
                        worst path resets.dp_sync.reset_out_TRELLIS_FF_Q.Q -> core.rx_b_link.crossing.write_reset_sync.stages_TRELLIS_FF_Q_1.LSR
    dp_clk -> tx_sclk       4.38n    6.67n  FIFO memory and Gray write pointer, FIFO reset  ok
                        worst path resets.dp_sync.reset_out_TRELLIS_FF_Q.Q -> core.tx_link.crossing.read_reset_sync.stages_TRELLIS_FF_Q_1.LSR
  rx_a_clk -> dp_clk        0.92n    3.33n  activity divider into the toggle synchronizer  ok
                        worst path core.rx_a_control.toggle_synchronizer.in_TRELLIS_FF_Q.Q -> core.rx_a_control.toggle_synchronizer.stages_TRELLIS_FF_Q.M
 rx_a_sclk -> dp_clk        3.19n    6.67n  FIFO memory and Gray write pointer, link status  ok
                        worst path core.rx_a_link.fifo_reset_sync.reset_out_TRELLIS_FF_Q.Q -> core.rx_a_link.crossing.read_reset_sync.stages_TRELLIS_FF_Q.LSR
  rx_b_clk -> dp_clk        0.91n    3.33n  activity divider into the toggle synchronizer  ok
                        worst path core.rx_b_control.toggle_synchronizer.in_TRELLIS_FF_Q.Q -> core.rx_b_control.toggle_synchronizer.stages_TRELLIS_FF_Q.M
 rx_b_sclk -> dp_clk        2.60n    6.67n  FIFO memory and Gray write pointer, link status  ok
                        worst path core.rx_b_link.fifo_reset_sync.reset_out_TRELLIS_FF_Q.Q -> core.rx_b_link.crossing.read_reset_sync.reset_out_TRELLIS_FF_Q.LSR
   tx_sclk -> bus_clk       1.62n    6.67n  handshake acknowledge and snapshot data  ok
                        worst path core.register_bus.tx_handshake.finish_in_reset_LUT4_C_Z_LUT4_Z_3_D_TRELLIS_FF_Q.Q -> core.register_bus.tx_handshake.response_TRELLIS_FF_Q.DI
   tx_sclk -> dp_clk        3.42n    6.67n  Gray read pointer, FIFO reset  ok
                        worst path core.tx_link.tx_reset_sync.reset_out_TRELLIS_FF_Q.Q -> core.tx_link.crossing.write_reset_sync.stages_TRELLIS_FF_Q_1.LSR
19 crossings, 0 over their bound
```
```
Info: 	              DP16KD:      57/    208    27%
Info: 	          MULT18X18D:     120/    156    76%
Info: 	          TRELLIS_FF:   46890/  83640    56%
Info: 	        TRELLIS_COMB:   60636/  83640    72%
Info: 	        TRELLIS_RAMW:     297/  10455     2%
```

## Seed 2

```
clock        target  achieved  margin
bus_clk       50.00     77.64   55.3%  ok
dp_clk        84.01     92.24    9.8%  ok
rx_a_clk     300.03    478.47   59.5%  ok
rx_a_sclk    150.01    168.80   12.5%  ok
rx_b_clk     300.03    470.59   56.8%  ok
rx_b_sclk    150.01    189.50   26.3%  ok
tx_sclk      150.01    131.98  -12.0%  FAIL
hold: no violations reported
```
```
                        worst path resets.dp_sync.reset_out_TRELLIS_FF_Q.Q -> core.rx_b_link.crossing.write_reset_sync.stages_TRELLIS_FF_Q_1.LSR
    dp_clk -> tx_sclk       3.19n    6.67n  FIFO memory and Gray write pointer, FIFO reset  ok
                        worst path resets.dp_sync.reset_out_TRELLIS_FF_Q.Q -> core.tx_link.crossing.read_reset_sync.stages_TRELLIS_FF_Q_1.LSR
  rx_a_clk -> dp_clk        0.91n    3.33n  activity divider into the toggle synchronizer  ok
                        worst path core.rx_a_control.toggle_synchronizer.in_TRELLIS_FF_Q.Q -> core.rx_a_control.toggle_synchronizer.stages_TRELLIS_FF_Q.M
 rx_a_sclk -> dp_clk        2.07n    6.67n  FIFO memory and Gray write pointer, link status  ok
                        worst path core.rx_a_link.fifo_reset_sync.reset_out_TRELLIS_FF_Q.Q -> core.rx_a_link.crossing.read_reset_sync.stages_TRELLIS_FF_Q_1.LSR
  rx_b_clk -> dp_clk        0.91n    3.33n  activity divider into the toggle synchronizer  ok
                        worst path core.rx_b_control.toggle_synchronizer.in_TRELLIS_FF_Q.Q -> core.rx_b_control.toggle_synchronizer.stages_TRELLIS_FF_Q.M
 rx_b_sclk -> dp_clk        2.22n    6.67n  FIFO memory and Gray write pointer, link status  ok
                        worst path core.rx_b_link.fifo_reset_sync.reset_out_TRELLIS_FF_Q.Q -> core.rx_b_link.crossing.read_reset_sync.stages_TRELLIS_FF_Q_1.LSR
   tx_sclk -> bus_clk       2.38n    6.67n  handshake acknowledge and snapshot data  ok
                        worst path resets.tx_sync.reset_out_TRELLIS_FF_Q.Q -> core.register_bus.tx_handshake.near_reset_sync.stages_TRELLIS_FF_Q_1.LSR
   tx_sclk -> dp_clk        2.03n    6.67n  Gray read pointer, FIFO reset  ok
                        worst path core.tx_link.tx_reset_sync.reset_out_TRELLIS_FF_Q.Q -> core.tx_link.crossing.write_reset_sync.stages_TRELLIS_FF_Q_1.LSR
19 crossings, 0 over their bound
```
```
Info: 	              DP16KD:      57/    208    27%
Info: 	          MULT18X18D:     120/    156    76%
Info: 	          TRELLIS_FF:   46890/  83640    56%
Info: 	        TRELLIS_COMB:   60636/  83640    72%
Info: 	        TRELLIS_RAMW:     297/  10455     2%
```

## Seed 3

```
check_timing: the log shows no finished routing
```
```
check_crossings: [Errno 2] No such file or directory: 'build/timing/closure/seed3.report.json'
```
```
Info: 	              DP16KD:      57/    208    27%
Info: 	          MULT18X18D:     120/    156    76%
Info: 	          TRELLIS_FF:   46890/  83640    56%
Info: 	        TRELLIS_COMB:   60636/  83640    72%
Info: 	        TRELLIS_RAMW:     297/  10455     2%
```

## Seed 4 (committed seed)

```
clock        target  achieved  margin
bus_clk       50.00     62.19   24.4%  ok
dp_clk        84.01     85.68    2.0%  ok
rx_a_clk     300.03    459.56   53.2%  ok
rx_a_sclk    150.01    182.75   21.8%  ok
rx_b_clk     300.03    479.62   59.9%  ok
rx_b_sclk    150.01    182.52   21.7%  ok
tx_sclk      150.01    180.96   20.6%  ok
hold: no violations reported
```
```
                        worst path resets.dp_sync.reset_out_TRELLIS_FF_Q.Q -> core.rx_b_link.crossing.write_reset_sync.stages_TRELLIS_FF_Q_1.LSR
    dp_clk -> tx_sclk       5.33n    6.67n  FIFO memory and Gray write pointer, FIFO reset  ok
                        worst path resets.dp_sync.reset_out_TRELLIS_FF_Q.Q -> core.tx_link.crossing.read_reset_sync.stages_TRELLIS_FF_Q_1.LSR
  rx_a_clk -> dp_clk        0.94n    3.33n  activity divider into the toggle synchronizer  ok
                        worst path core.rx_a_control.toggle_synchronizer.in_TRELLIS_FF_Q.Q -> core.rx_a_control.toggle_synchronizer.stages_TRELLIS_FF_Q.M
 rx_a_sclk -> dp_clk        2.86n    6.67n  FIFO memory and Gray write pointer, link status  ok
                        worst path core.rx_a_link.fifo_reset_sync.reset_out_TRELLIS_FF_Q.Q -> core.rx_a_link.crossing.read_reset_sync.stages_TRELLIS_FF_Q_1.LSR
  rx_b_clk -> dp_clk        0.91n    3.33n  activity divider into the toggle synchronizer  ok
                        worst path core.rx_b_control.toggle_synchronizer.in_TRELLIS_FF_Q.Q -> core.rx_b_control.toggle_synchronizer.stages_TRELLIS_FF_Q.M
 rx_b_sclk -> dp_clk        4.21n    6.67n  FIFO memory and Gray write pointer, link status  ok
                        worst path core.rx_b_link.status[7].lane_error_count.source_gray_TRELLIS_FF_Q_6.Q -> core.rx_b_link.status[7].lane_error_count.gray_meta_TRELLIS_FF_Q_6.M
   tx_sclk -> bus_clk       1.92n    6.67n  handshake acknowledge and snapshot data  ok
                        worst path resets.tx_sync.reset_out_TRELLIS_FF_Q.Q -> core.register_bus.tx_handshake.near_reset_sync.stages_TRELLIS_FF_Q_1.LSR
   tx_sclk -> dp_clk        3.05n    6.67n  Gray read pointer, FIFO reset  ok
                        worst path core.tx_link.tx_reset_sync.reset_out_TRELLIS_FF_Q.Q -> core.tx_link.crossing.write_reset_sync.stages_TRELLIS_FF_Q_1.LSR
19 crossings, 0 over their bound
```
```
Info: 	              DP16KD:      57/    208    27%
Info: 	          MULT18X18D:     120/    156    76%
Info: 	          TRELLIS_FF:   46890/  83640    56%
Info: 	        TRELLIS_COMB:   60636/  83640    72%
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
total                                          3142        72     3020    98.4%
total with the excluded lines counted as missed: 96.1%
top-level testbench alone: 98.4% against a target of 90% in total and in every file, FAILED
  --target 90 --title "all testbenches" --uncovered build/release/coverage/uncovered.txt \
  if [ -s build/release/coverage/failed ]; then echo "failed or without coverage:" $(cat build/release/coverage/failed); exit 1; fi; \
all testbenches
total                                          3142        73     3054    99.5%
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
ok    primary cut after 345884 bytes: boots golden
ok    primary cut after 691768 bytes: boots golden
ok    primary cut after 1383528 bytes: boots golden
ok    one bit flipped in the primary: boots golden
0 boot plan failures
```

5 of the items above failed or did not run
