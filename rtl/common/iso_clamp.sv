// Isolation clamp

module iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             isolate,
  output logic [WIDTH-1:0] data_out
);

  logic pass;

  // Instantiate kit cells so that synthesis keeps one clamp gate per bit
  INVx1_ASAP7_75t_R u_pass (
    .A(isolate),
    .Y(pass)
  );

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A(data_in[bit_index]),
      .B(pass),
      .Y(data_out[bit_index])
    );
  end

endmodule
