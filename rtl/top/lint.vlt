`verilator_config
// Unused PLL outputs are left open by name
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/clock_reset.sv"
// The receive clock presence counters have an initial value and no reset
lint_off -rule PROCASSINIT -file "*rtl/top/ulc_top.sv" -match "*presence*"
// Timer and link strobes that no shell unit uses yet, and the variant's event
// strobes (control reads its counters through the status port)
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ulc_top.sv" -match "*timer_slot_last*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ulc_top.sv" -match "*link_rejoined*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ulc_top.sv" -match "*variant_mode*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ulc_top.sv" -match "*deadline_drop*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ulc_top.sv" -match "*covariance_skip*"
// The PLL locks release the domain resets and are also read by control
// through its own synchronizer
lint_off -rule SYNCASYNCNET -file "*rtl/top/ulc_top.sv" -match "*_lock*"
