// Join of the register file's read value and the report registers' fields: one OR a bit. It is a
// module of its own so that synthesis keeps it so, since the released read path from the host
// side's held address has only half a nanosecond to spare and must gain no more than one gate.
module read_join (
    input  logic [31:0] register_value,
    input  logic [31:0] report_value,
    output logic [31:0] read_value
);

    assign read_value = register_value | report_value;

endmodule
