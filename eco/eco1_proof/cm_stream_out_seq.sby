[tasks]
prove
wrap
fault

[options]
prove: mode prove
prove: depth 4
wrap: mode cover
wrap: depth 24
wrap: cover_assert on
fault: mode bmc
fault: depth 14

[engines]
smtbmc z3

[script]
read -formal cm_stream_out.sv
hierarchy -top cm_stream_out
proc
# The byte buffer and the byte count reach only data beats and status beat 2, so they are
# cut to free values, which keeps the solver fast and loses nothing that the properties read.
cutpoint t:$memrd t:$memrd_v2 w:packet_bytes_q
expose w:status_q w:status_index_q w:end_seen_q w:out_valid_q w:skid_valid_q w:skid_user_q w:skid_last_q w:skid_data_q w:block_done_q w:block_seq_q
read -formal cm_stream_out_seq.sv
wrap: chparam -set START_AT_WRAP 1 cm_stream_out_seq
fault: chparam -set CHECK_FACTS 0 cm_stream_out_seq
prep -top cm_stream_out_seq

[files]
cm_stream_out.sv $ECO_STREAM_OUT
cm_stream_out_seq.sv eco/eco1_proof/cm_stream_out_seq.sv
