# Registers whose next state the patch changes, as regular expressions on the names that
# synthesis gives them. The output register's upper half takes its name from m_axis_tdata.
^m_axis_tdata\[(1[6-9]|2[0-9]|3[01])\]\$
^u_stream_out\.skid_data_q\[(1[6-9]|2[0-9]|3[01])\]\$
^u_stream_out\.block_seq_q\[([0-9]|1[0-5])\]\$
