// ============================================================================
// sltx_entry_store.sv  Sixteen-entry store of checked PSFCH entries
// ============================================================================

module sltx_entry_store #(
  parameter int WIDTH = 17
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,

  // Writes, at most two a cycle, the low one first
  input  logic             write_low,
  input  logic [WIDTH-1:0] low_entry,
  input  logic             write_high,
  input  logic [WIDTH-1:0] high_entry,

  // Reads
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  input  logic             head_take
);

  logic [WIDTH-1:0] entry [16];
  logic [3:0]       write_index;
  logic [3:0]       read_index;
  logic [4:0]       count;
  logic [1:0]       writes;
  logic [3:0]       second_index;

  assign writes       = {1'b0, write_low} + {1'b0, write_high};
  assign second_index = write_index + 4'd1;

  // Storage
  // A lone high entry takes the slot of the low one, so the store stays
  // packed in arrival order.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (write_low && write_index == i[3:0]) begin
        entry[i] <= low_entry;
      end
      else if (write_high && !write_low && write_index == i[3:0]) begin
        entry[i] <= high_entry;
      end
      else if (write_high && write_low && second_index == i[3:0]) begin
        entry[i] <= high_entry;
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_index <= 4'd0;
      read_index  <= 4'd0;
      count       <= 5'd0;
    end
    else begin
      write_index <= write_index + {2'b0, writes};
      if (head_take) begin
        read_index <= read_index + 4'd1;
      end
      count <= count + {3'b0, writes} - {4'b0, head_take};
    end
  end

  assign head_valid = count != 5'd0;
  assign head_entry = entry[read_index];

  // Checks
  assert property (@(posedge clk) disable iff (rst) !head_take || head_valid);
  assert property (@(posedge clk) disable iff (rst) count + {3'b0, writes} <= 5'd16);

endmodule
