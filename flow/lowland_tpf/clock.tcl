# lowland_tpf clock tree settings, for the clock stage

# Clock wires are estimated on M5 rather than the platform's average, which overstates their resistance.
set_wire_rc -clock -layer M5

set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
