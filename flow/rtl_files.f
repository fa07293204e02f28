# RTL sources of the image, packages first
rtl/otfb_pkg.sv
rtl/generated/filters_pkg.sv
rtl/farrow_pkg.sv
rtl/bridge_pkg.sv
rtl/identification_pkg.sv
rtl/reset_sync.sv
rtl/bit_sync.sv
rtl/clock_reset.sv
rtl/guard.sv
rtl/host_crossing.sv
rtl/identification.sv
rtl/register_file.sv
rtl/dac_interface.sv
rtl/adc_fifo.sv
rtl/adc_capture.sv
rtl/link_receiver.sv
rtl/link_crossing.sv
rtl/timing_ratio.sv
rtl/timing_engine.sv
rtl/constant_multiplier.sv
rtl/oscillator.sv
rtl/demodulator.sv
rtl/decimator.sv
rtl/direct_path.sv
rtl/remodulator.sv
rtl/farrow_bank.sv
rtl/grid_bank.sv
rtl/farrow_loop.sv
rtl/farrow_pipeline.sv
rtl/grid_resampler.sv
rtl/comb_history.sv
rtl/comb.sv
rtl/return_sets.sv
rtl/return_resampler.sv
rtl/channel.sv
rtl/response_unit.sv
rtl/postmortem_channel.sv
rtl/postmortem.sv
rtl/snapshot_channel.sv
rtl/snapshot.sv
rtl/bridge_fifo.sv
rtl/bridge_receive.sv
rtl/bridge_parse.sv
rtl/bridge_request.sv
rtl/bridge_capture.sv
rtl/bridge_handoff.sv
rtl/bridge_stream.sv
rtl/bridge_transmit.sv
rtl/host_bridge.sv
rtl/otfb_top.sv
