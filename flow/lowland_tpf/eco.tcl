# lowland_tpf ECO steps, applied by the ECO stage to the routed database
