// Ping-pong position buffers, one written by the decoder while the other is read by the prefetcher.
module pfx_posbuf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        swap,

  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  // BUFFER ROLES
  logic written;

  always_ff @(posedge clk) begin
    if (!rst_n)
      written <= 1'b0;
    else if (swap)
      written <= !written;
  end

  // REQUESTS
  logic [1:0] write_request;
  logic [1:0] read_request;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_request[b] = write & (written == 1'(b));
      read_request[b]  = read & (written != 1'(b));
    end
  end

  // MACRO PINS
  logic [1:0]       enable;
  logic [1:0]       write_enable;
  logic [1:0][7:0]  address;
  logic [63:0]      data;
  logic [1:0][63:0] macro_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable       <= '0;
      write_enable <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        enable[b]       <= write_request[b] | read_request[b];
        write_enable[b] <= write_request[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      address[b] <= (written == 1'(b)) ? write_address : read_address;
    if (write)
      data <= write_data;
  end

  pfx_sram_256x64 u_buffer0 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write_enable[0]),
    .address    (address[0]),
    .write_data (data),
    .read_data  (macro_data[0])
  );

  pfx_sram_256x64 u_buffer1 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write_enable[1]),
    .address    (address[1]),
    .write_data (data),
    .read_data  (macro_data[1])
  );

  // Reads never cross a switch, so the buffer read two cycles ago is still the one not written.
  assign read_data = written ? macro_data[0] : macro_data[1];

  // POWER-UP OF THE CHECKS
  // A check is judged from power-up on, once the lane reset has been low for
  // eight cycles, the least that the top's rst_n gives it, which defines
  // every register that the check reads.
  logic [3:0] reset_cycles = '0;
  logic       reset_acted;

  always_ff @(posedge clk)
    if (!reset_acted)
      reset_cycles <= rst_n === 1'b0 ? reset_cycles + 4'd1 : 4'd0;

  assign reset_acted = reset_cycles == 4'd8;

  // CHECKS
  assert property (@(posedge clk) disable iff (!reset_acted || rst_n !== 1'b1)
    (write_request & read_request) == 2'b00);

endmodule
