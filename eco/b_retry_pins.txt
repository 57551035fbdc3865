u_engine0.u_binarizer.u_packet_buffer.out_data\[17\]$_SDFFE_PN0P_/SI
