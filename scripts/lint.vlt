`verilator_config

lint_off -file "*/libs.ref/*"

// outputs left open on purpose
lint_off -rule PINCONNECTEMPTY

// scan ports are used only after scan insertion
lint_off -rule UNUSEDSIGNAL -file "*/phoebe_ddq.sv" -match "*scan_*"

// each side sees the other side's synchronized reset as data to learn when that reset ends
lint_off -rule SYNCASYNCNET -file "*/phoebe_ddq.sv" -match "*rst_core_sync_n*"
