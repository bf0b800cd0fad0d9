# Runs at commit f829a84 (release 1.5); the build and CI no longer use it
# Mutant, the test that must kill it, and a regular expression for the line of its failure
gap_without_root_gate	bench counters	does not match response 5 050400000000
gap_without_band2	bench counters	does not match response 26 05040001ffff
gap_working_enable	bench counters	does not match response 8 050400000478
gap_set_early	bench counters	frame 12 05040001ffff does not match response 12 05040000ffff
gap_set_late	bench counters	frame 13 05040000ffff does not match response 13 05040001ffff
gap_no_hold	bench counters	frame 14 05040000ffff does not match response 14 05040001ffff
gap_set_over_clear	bench counters	frame 23 050400010000 does not match response 23 050400000000
gap_flag_at_0x05	bench counters	frame 18 050500010000 does not match response 18 050500000000
flag_into_held_word	bench counters	frame 12 05040001ffff does not match response 12 05040000ffff
late_set_early	unit status_counters	LATE_COUNT at 65535: 0x05 reads 0001ffff
late_set_late	unit status_counters	LATE_COUNT after 65535 \+ 1: 0x05 reads 0000ffff
late_set_all_ones	unit status_counters	LATE_COUNT after 65534 \+ 2: 0x05 reads 0000ffff
late_no_hold	unit status_counters	LATE_COUNT held: 0x05 reads 0000ffff
late_set_over_clear	unit status_counters	LATE_COUNT cleared in the edge of its first lost count: 0x05 reads 00010000
late_clear_keeps_flag	unit status_counters	LATE_COUNT cleared by its write: 0x05 reads 00010000
drop_set_early	unit status_counters	DROP_COUNT at 65535: 0x06 reads 0001ffff
drop_set_late	unit status_counters	DROP_COUNT after 65535 \+ 1: 0x06 reads 0000ffff
drop_no_hold	unit status_counters	every flag set, DROP_COUNT: 0x06 reads 0000ffff
drop_set_over_clear	unit status_counters	DROP_COUNT cleared in the edge of its first lost count: 0x06 reads 00010000
drop_cleared_by_gap_write	unit status_counters	after the write of GAP_COUNT, DROP_COUNT: 0x06 reads 0000ffff
refuse_set_early	unit status_counters	REFUSE_COUNT at 65535: 0x07 reads 0001ffff
refuse_set_late	unit status_counters	REFUSE_COUNT after 65535 \+ 1: 0x07 reads 0000ffff
refuse_no_hold	unit status_counters	REFUSE_COUNT flag alone, REFUSE_COUNT: 0x07 reads 0000ffff
refuse_flag_at_0x06	unit status_counters	REFUSE_COUNT flag alone, DROP_COUNT: 0x06 reads 00010000
refuse_flag_without_reset	unit status_counters	after a core reset, REFUSE_COUNT: 0x07 reads 00010000
old_revision	unit status_counters	ID: 0x00 reads 4a4301
core_reset_early	unit core_reset	core reset: a trigger 1 edge before the first active edge opened a burst
core_reset_late	unit core_reset	core reset: the trigger at the first active edge opened no burst
