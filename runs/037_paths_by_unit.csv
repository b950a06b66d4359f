report,class,start_unit,end_unit,endpoints,failing,worst_ns,tns_ns
bist,register to register,u_core.u_packet_decoder.u_demapper,u_core.u_packet_decoder.u_demapper,17,10,-0.383,-3.118
bist,register to register,u_core.u_window_engine.u_complex_multiplier,u_core.u_window_engine.u_complex_multiplier,14,5,-0.260,-0.893
bist,register to register,u_core.u_packet_decoder.u_block_decoder,u_core.u_packet_decoder.u_block_decoder,125,11,-0.113,-0.483
bist,register to register,u_core.u_packet_finder.u_sync_tracker,u_core.u_packet_finder.u_sync_tracker,3,2,-0.064,-0.068
bist,register to register,u_core.u_packet_decoder.u_control,u_core.u_packet_decoder.u_control,1,0,0.230,0.000
bist,register to register,u_core.u_packet_decoder.u_control,u_core.u_packet_finder.u_bin_store_manager,3,0,0.256,0.000
bist,register to register,u_core.u_packet_finder.u_bin_store_manager,u_core.u_packet_decoder.u_control,1,0,0.279,0.000
bist,register to register,u_core.u_packet_finder.u_bin_store_manager,u_core.u_packet_finder.u_bin_store_manager,1,0,0.287,0.000
bist,SRAM read,u_core.u_bin_bank3,u_core.u_bin_bank3,1,0,0.307,0.000
bist,SRAM read,u_core.u_sample_bank0,u_core.u_sample_bank0,2,0,0.322,0.000
bist,SRAM read,u_core.u_bin_bank4,u_core.u_bin_bank4,2,0,0.324,0.000
bist,SRAM read,u_core.u_prior_mem,u_core.u_prior_mem,1,0,0.374,0.000
bist,lockup latch,u_core.u_spi_slave,(top),1,0,0.000,0.000
func,register to register,u_core.u_packet_decoder.u_demapper,u_core.u_packet_decoder.u_demapper,17,10,-0.383,-3.118
func,register to register,u_core.u_window_engine.u_complex_multiplier,u_core.u_window_engine.u_complex_multiplier,14,5,-0.260,-0.893
func,register to register,u_core.u_packet_decoder.u_block_decoder,u_core.u_packet_decoder.u_block_decoder,125,11,-0.113,-0.483
func,register to register,u_core.u_packet_finder.u_sync_tracker,u_core.u_packet_finder.u_sync_tracker,3,2,-0.064,-0.068
func,register to register,u_core.u_packet_decoder.u_control,u_core.u_packet_decoder.u_control,1,0,0.230,0.000
func,register to register,u_core.u_packet_decoder.u_control,u_core.u_packet_finder.u_bin_store_manager,3,0,0.256,0.000
func,register to register,u_core.u_packet_finder.u_bin_store_manager,u_core.u_packet_decoder.u_control,1,0,0.279,0.000
func,register to register,u_core.u_packet_finder.u_bin_store_manager,u_core.u_packet_finder.u_bin_store_manager,1,0,0.287,0.000
func,SRAM read,u_core.u_bin_bank3,u_core.u_bin_bank3,1,0,0.307,0.000
func,SRAM read,u_core.u_sample_bank0,u_core.u_sample_bank0,2,0,0.322,0.000
func,SRAM read,u_core.u_bin_bank4,u_core.u_bin_bank4,2,0,0.324,0.000
func,SRAM read,u_core.u_prior_mem,u_core.u_prior_mem,1,0,0.374,0.000
func,lockup latch,u_core.u_spi_slave,(top),1,0,0.000,0.000
