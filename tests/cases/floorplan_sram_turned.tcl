# Bank plan with SRAM 1 upright (R0), against the placed bank's MY
set sram_orient {MY R0 R0 R0}
