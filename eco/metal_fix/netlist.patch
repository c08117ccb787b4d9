# Release 1.3: two functional fixes made in metal from the spare cells, against the names of the base
# final netlist of either revision (the frozen base layers keep every name that this file uses).

# --- Command decoder: a START is refused until code has been loaded since the core reset ---------------

# base_bad as the start decision sees it
# The register's output is moved to a net of its own and a gate drives the old net, so that every
# load of u_cmd.base_bad, the next scan flop included, takes the new value without a gate name.
disconnect u_cmd.base_bad$_DFF_PN0_/Q
connect u_cmd.base_bad$_DFF_PN0_/Q fix_base_bad
gate base_bad_inverted inv_2 A=fix_base_bad Y=fix_base_bad_n

# code loaded since the core reset
# The core reset's buffer tree has generated net names, so the flop takes the leaf of that tree nearest
# to it, found from the reset synchronizer's output. @chain stitches the flop into the scan chain link
# nearest to it: its scan input takes the link's net and the link's next flop reads the flop's output.
gate load_refused_inverted inv_2 A=u_cmd.load_refused Y=fix_load_refused_n
gate code_written a21oi_1 A1=u_cmd.code_data_word A2=fix_load_refused_n B1=fix_code_loaded Y=fix_code_loaded_next_n
gate code_loaded_next inv_2 A=fix_code_loaded_next_n Y=fix_code_loaded_next
gate code_loaded sdfrbpq_1 CLK=@clock D=fix_code_loaded_next SCD=@chain SCE=@tree(scan_en) RESET_B=@reset(u_core_reset_sync.stage2) Q=fix_code_loaded

# refuse a start until code is loaded
# scan_en keeps the scan chain through u_cmd.base_bad intact while it shifts. The gate takes the
# nearest net of the scan enable's buffer tree, since the port itself lies on the die's edge.
gate start_blocked o21ai_1 A1=fix_code_loaded A2=@tree(scan_en) B1=fix_base_bad_n Y=u_cmd.base_bad

# --- Sequencer: a front-end reset ends a dwell only once the front end has run since the START ---------

# front end stopped, as the end of a dwell sees it
# u_fe_reset_seen resets to 1, so its register holds the inverted value, and its output net keeps the
# name that synthesis gave it (_000554_), which the frozen base guarantees. The output moves to a net of
# its own and a gate drives the old net, so that both loads, the end of a dwell and the next scan flop,
# take the new value.
disconnect u_fe_reset_seen.q$_DFF_PN1_/Q
connect u_fe_reset_seen.q$_DFF_PN1_/Q fix_front_end_stopped

# front end seen running since the START
gate seen_kept nand2_1 A=busy B=fix_front_end_seen Y=fix_seen_kept_n
gate seen_next nand2_1 A=fix_front_end_stopped B=fix_seen_kept_n Y=fix_front_end_seen_next
gate front_end_seen sdfrbpq_1 CLK=@clock D=fix_front_end_seen_next SCD=@chain SCE=@tree(scan_en) RESET_B=@reset(u_core_reset_sync.stage2) Q=fix_front_end_seen

# a front-end reset ends the dwell only once the front end has been seen running
# scan_en keeps the scan chain through u_fe_reset_seen intact while it shifts.
gate stop_counted o21ai_1 A1=fix_front_end_seen A2=@tree(scan_en) B1=fix_front_end_stopped Y=fix_stop_counted_n
gate stop_counted_inverted inv_2 A=fix_stop_counted_n Y=_000554_
