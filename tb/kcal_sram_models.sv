// Kit SRAM models with read-fault injection and pin activity

// Number of the macro that a model instance stands for, from its path
function automatic int kcal_macro_number(input string path);
  int lane;
  int kind;
  lane = -1;
  kind = -1;
  for (int i = 0; i + 7 <= path.len(); i++) begin
    if (path.substr(i, i + 5) == "u_lane" && path[i+6] >= "0" && path[i+6] <= "3") begin
      lane = path[i+6] - "0";
    end
    if (i + 10 <= path.len() && path.substr(i, i + 9) == "u_pedestal") begin
      kind = 0;
    end
    if (path.substr(i, i + 5) == "u_gain") begin
      kind = 1;
    end
    if (path.substr(i, i + 6) == "u_state") begin
      kind = 2;
    end
  end
  return lane >= 0 && kind >= 0 ? 3 * lane + kind : -1;
endfunction

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  wire [63:0] core_dout;
  int number = -1;
  logic [63:0] fault_mask;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  initial begin
    number = kcal_macro_number($sformatf("%m"));
    if (number >= 0) begin
      kcal_fault_pkg::models++;
    end
  end

  // Invert one read bit while this macro is marked faulty
  always_comb begin
    fault_mask = '0;
    if (number >= 0 && kcal_fault_pkg::faulty[number]) begin
      fault_mask[kcal_fault_pkg::fault_bit] = 1'b1;
    end
  end

  assign A_DOUT = core_dout ^ fault_mask;

  // Count clock edges and selected edges as the kit core sees its pins
  wire clock_pin;
  wire select_pin;

  assign clock_pin = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign select_pin = A_BIST_EN ? A_BIST_MEN : A_MEN;

  always @(posedge clock_pin) begin
    if (number >= 0) begin
      kcal_fault_pkg::clock_edges[number]++;
      if (select_pin) begin
        kcal_fault_pkg::selects[number]++;
      end
    end
  end

endmodule

module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [15:0] B_DIN,
  input         B_DLY,
  output [15:0] B_DOUT,
  input  [15:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [15:0] B_BIST_DIN,
  input  [15:0] B_BIST_BM
);

  wire [15:0] core_dout;
  int number = -1;
  logic [15:0] fault_mask;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (16),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (B_DOUT),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  initial begin
    number = kcal_macro_number($sformatf("%m"));
    if (number >= 0) begin
      kcal_fault_pkg::models++;
    end
  end

  // Invert one bit of port A reads, where the lane reads the state
  always_comb begin
    fault_mask = '0;
    if (number >= 0 && kcal_fault_pkg::faulty[number]) begin
      fault_mask[kcal_fault_pkg::fault_bit % 16] = 1'b1;
    end
  end

  // Spoil a port A read that meets a port B write of its word on one edge.
  // The kit core returns the old word there, but the macro result is
  // undefined, so the lane must never use such a read.
  wire       read_a;
  wire       write_b;
  wire [8:0] address_a;
  wire [8:0] address_b;
  logic      read_spoiled;

  assign read_a = A_BIST_EN ? (A_BIST_MEN && A_BIST_REN && !A_BIST_WEN) : (A_MEN && A_REN && !A_WEN);
  assign write_b = B_BIST_EN ? (B_BIST_MEN && B_BIST_WEN) : (B_MEN && B_WEN);
  assign address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;

  initial begin
    read_spoiled = 1'b0;
  end

  always @(posedge A_CLK) begin
    if (read_a) begin
      read_spoiled <= write_b && address_a == address_b;
    end
  end

  assign A_DOUT = core_dout ^ fault_mask ^ {16{read_spoiled}};

  // Count port A clock edges, and the selected edges of both ports
  wire clock_a;
  wire clock_b;
  wire select_a;
  wire select_b;

  assign clock_a = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign clock_b = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign select_a = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign select_b = B_BIST_EN ? B_BIST_MEN : B_MEN;

  always @(posedge clock_a) begin
    if (number >= 0) begin
      kcal_fault_pkg::clock_edges[number]++;
      if (select_a) begin
        kcal_fault_pkg::selects[number]++;
      end
    end
  end

  always @(posedge clock_b) begin
    if (number >= 0 && select_b) begin
      kcal_fault_pkg::selects[number]++;
    end
  end

endmodule
