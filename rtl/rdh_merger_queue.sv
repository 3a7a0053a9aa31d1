module rdh_merger_queue #(
  parameter int DEPTH = 5,
  parameter int WIDTH = 95
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             head_load,
  output logic [WIDTH-1:0] load_data
);

  // the head is a register of its own, so that the merger's pick starts from flops;
  // the other DEPTH - 1 entries wait behind it
  localparam int SPARE = DEPTH - 1;
  localparam int POINTER_WIDTH = SPARE > 1 ? $clog2(SPARE) : 1;
  localparam int COUNT_WIDTH = $clog2(SPARE + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     spare_empty;
  logic                     head_free;
  logic                     spare_write;
  logic                     spare_read;
  logic                     head_clk;
  logic [SPARE-1:0]         entry_clk;
  logic [WIDTH-1:0]         entry_data [SPARE];

  assign spare_empty = count == '0;
  assign head_free = !head_valid || read;
  assign head_load = head_free && (write || !spare_empty);
  assign spare_write = write && !(head_free && spare_empty);
  assign spare_read = head_free && !spare_empty;
  assign load_data = spare_empty ? write_data : entry_data[read_pointer];

  // the credit loop of the slice bounds what can arrive, so the queue never overflows
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      head_valid <= head_valid && !read || head_load;
      if (spare_write) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(SPARE - 1) ? '0 : write_pointer + 1'b1;
      end
      if (spare_read) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(SPARE - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(spare_write) - COUNT_WIDTH'(spare_read);
    end
  end

  rdh_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= load_data;
  end

  for (genvar i = 0; i < SPARE; i++) begin : gen_entry
    logic [WIDTH-1:0] data;

    rdh_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (spare_write && write_pointer == POINTER_WIDTH'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data <= write_data;
    end

    assign entry_data[i] = data;
  end

endmodule
