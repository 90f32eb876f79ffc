// Monitors bound into map_control and sram_64x256 for the shared map read and the bank output register.

// MAP READERS
// The grant logic only decides something when both filter-pass readers ask for the same
// buffer in one cycle, so every such cycle is an event.
module map_probe (
  input logic clk,
  input logic rst_n,
  input logic norm_map_en,
  input logic norm_map_buf,
  input logic ksel_map_en,
  input logic ksel_map_buf
);

  bit          reset_seen = 1'b0;
  int unsigned norm_cycles = 0;
  int unsigned ksel_cycles = 0;
  int unsigned both_cycles = 0;
  int unsigned events = 0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && rst_n) begin
      if (norm_map_en)
        norm_cycles <= norm_cycles + 1;
      if (ksel_map_en)
        ksel_cycles <= ksel_cycles + 1;
      if (norm_map_en && ksel_map_en)
        both_cycles <= both_cycles + 1;
      if (norm_map_en && ksel_map_en && (norm_map_buf == ksel_map_buf)) begin
        events <= events + 1;
        $error("PROBE EVENT %m: both map readers on buffer %0d at %0t", norm_map_buf, $time);
      end
    end
  end

  final
    $display("PROBE map %m: normalizer %0d, kernel select %0d, both %0d, same buffer %0d",
             norm_cycles, ksel_cycles, both_cycles, events);

endmodule

// BANK OUTPUT REGISTER
// The output register must also be unchanged by a reload after an idle cycle (en and we low),
// so the macro's output must equal it there. The macro output moves on every access, a write
// included, because the model reads the old line.
module bank_probe (
  input logic         clk,
  input logic         en,
  input logic         we,
  input logic         read_pending,
  input logic [255:0] macro_rdata,
  input logic [255:0] rdata
);

  bit          accessed = 1'b0;           // both sides are uninitialised until the first access
  logic        we_last = 1'b1;
  int unsigned writes = 0;
  int unsigned idle_compared = 0;
  int unsigned events = 0;

  always @(posedge clk) begin
    we_last <= we;
    if (en)
      accessed <= 1'b1;
    if (en && we)
      writes <= writes + 1;
    if (accessed && !read_pending && !we_last) begin
      idle_compared <= idle_compared + 1;
      if (rdata !== macro_rdata) begin
        events <= events + 1;
        $error("PROBE EVENT %m: idle output register differs from the macro output at %0t", $time);
      end
    end
  end

  final
    $display("PROBE bank %m: writes %0d, idle cycles compared %0d, differing %0d",
             writes, idle_compared, events);

endmodule

// BINDS
bind map_control map_probe u_map_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .norm_map_en (norm_map_en),
  .norm_map_buf(norm_map_buf),
  .ksel_map_en (ksel_map_en),
  .ksel_map_buf(ksel_map_buf)
);

bind sram_64x256 bank_probe u_bank_probe (
  .clk         (clk),
  .en          (en),
  .we          (we),
  .read_pending(read_pending),
  .macro_rdata (macro_rdata),
  .rdata       (rdata)
);
