module rdh_merger_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write,
  input  logic        write_kind,
  input  logic [99:0] write_data,
  input  logic        read,
  output logic        head_valid,
  output logic        head_kind,
  output logic [99:0] head_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] entry_kind;
  logic [94:0]      entry_data [DEPTH];
  logic             unused_bin;

  // the merger uses only the low four bits of the range bin
  assign unused_bin = &{1'b0, write_data[68:64]};

  // the credit loop of the slice bounds what can arrive, so the queue never overflows
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(write) - COUNT_WIDTH'(read);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    rdh_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write && write_pointer == i),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic        kind;
    logic [94:0] data;

    always_ff @(posedge entry_clk[i]) begin
      kind <= write_kind;
      data <= {write_data[99:69], write_data[63:0]};
    end

    assign entry_kind[i] = kind;
    assign entry_data[i] = data;
  end

  assign head_valid = count != '0;
  assign head_kind = entry_kind[read_pointer];
  assign head_data = {entry_data[read_pointer][94:64], 5'd0, entry_data[read_pointer][63:0]};

endmodule
