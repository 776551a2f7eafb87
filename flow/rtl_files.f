rtl/core/pnt_pkg.sv
rtl/core/pnt_acq_coarse.sv
rtl/core/pnt_acq_cordic.sv
rtl/core/pnt_acq_correlator.sv
rtl/core/pnt_acquisition.sv
rtl/core/pnt_add_subtract.sv
rtl/core/pnt_block_buffer.sv
rtl/core/pnt_core.sv
rtl/core/pnt_datapath.sv
rtl/core/pnt_delay.sv
rtl/core/pnt_divider.sv
rtl/core/pnt_equalizer.sv
rtl/core/pnt_estimator.sv
rtl/core/pnt_final_path.sv
rtl/core/pnt_frame_sync.sv
rtl/core/pnt_known_symbols.sv
rtl/core/pnt_link_aligner.sv
rtl/core/pnt_multiply.sv
rtl/core/pnt_ne_builder.sv
rtl/core/pnt_phase_generator.sv
rtl/core/pnt_pilot_check.sv
rtl/core/pnt_predictor.sv
rtl/core/pnt_quality.sv
rtl/core/pnt_ram_sdp.sv
rtl/core/pnt_rotator_bank.sv
rtl/core/pnt_slicer.sv
rtl/core/pnt_smoother.sv
rtl/core/pnt_solver.sv
rtl/core/pnt_tentative_path.sv
rtl/bus/pnt_handshake.sv
rtl/bus/pnt_parameter_queue.sv
rtl/bus/pnt_register_bus.sv
rtl/bus/pnt_report_store.sv
rtl/bus/pnt_spi_slave.sv
rtl/io/pnt_async_fifo.sv
rtl/io/pnt_eclk_start.sv
rtl/io/pnt_reset_sync.sv
rtl/io/pnt_rx_clock_control.sv
rtl/io/pnt_rx_lane.sv
rtl/io/pnt_rx_link.sv
rtl/io/pnt_sync_bit.sv
rtl/io/pnt_sync_counter.sv
rtl/io/pnt_tx_link.sv
rtl/top/pnt_reset_tree.sv
rtl/top/pnt_clocking.sv
rtl/top/pnt_rx_pins.sv
rtl/top/pnt_tx_pins.sv
rtl/top/pnt_top.sv
