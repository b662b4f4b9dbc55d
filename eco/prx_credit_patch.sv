// Credit status patch on the release 1.2 netlist

module prx_credit_patch (
  input  logic       low_seven_n,
  input  logic       upper_zero_a,
  input  logic       upper_zero_b,
  input  logic       load_n,
  input  logic [8:0] read_old,
  input  logic       read_old_factor,
  input  logic [7:0] no_credit,
  output logic [8:0] read_new
);

  // Word 7 of the held address
  logic hit;
  assign hit = ~low_seven_n & upper_zero_a & upper_zero_b;

  // Bit 3 of the read data has two factors in release 1.2
  logic [8:0] read_data;
  assign read_data = {read_old[8:4], read_old[3] & read_old_factor, read_old[2:0]};

  // Add CREDIT_STATUS ahead of the response register's load. Bit 7 joins
  // behind the load instead, at the register's data pin, because its read
  // data net has wire on M6.
  assign read_new = read_data | ({9{hit}} & {1'b1, ~load_n & no_credit[7], no_credit[6:0]});

endmodule
