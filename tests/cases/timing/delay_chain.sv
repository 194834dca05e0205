// ----------------------------------------------------------------------------
// delay_chain.sv: kept LUT buffers in series
// ----------------------------------------------------------------------------

module delay_chain #(
  parameter int STAGES = 4
) (
  input  logic a,
  output logic z
);

  (* keep *) logic [STAGES:0] chain;

  assign chain[0] = a;
  for (genvar stage = 0; stage < STAGES; stage++) begin : buffer
    (* keep *) LUT4 #(.INIT(16'hAAAA)) lut (
      .A(chain[stage]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[stage+1])
    );
  end

  assign z = chain[STAGES];

endmodule
