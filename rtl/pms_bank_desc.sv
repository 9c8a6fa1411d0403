module pms_bank_desc
  import pms_pkg::*;
#(
  parameter int DESC_W = 20
) (
  input  logic                      clk,
  input  logic                      rst,

  // crossbar access, one a cycle
  input  logic                      write,
  input  logic [1:0]                slot,
  input  logic                      buffer,
  input  logic [DESC_W-1:0]         write_data,
  output logic [DESC_W-1:0]         read_data,

  // every slot's descriptor of each frame buffer, slot-major
  output logic [SLOTS*2*DESC_W-1:0] descriptors
);

  logic [DESC_W-1:0] table_entry [SLOTS*2];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < SLOTS * 2; i++) begin
        table_entry[i] <= '0;
      end
    end else if (write) begin
      table_entry[{slot, buffer}] <= write_data;
    end
  end

  assign read_data = table_entry[{slot, buffer}];

  always_comb begin
    for (int i = 0; i < SLOTS * 2; i++) begin
      descriptors[i*DESC_W +: DESC_W] = table_entry[i];
    end
  end

endmodule
