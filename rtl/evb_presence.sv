// Presence bus forwarding and alignment of every word to age 3.
module evb_presence
  import evb_pkg::*;
(
  input  logic                                          clk,
  input  logic [PRESENCE_BITS-1:0]                      presence_word,
  input  logic [PRESENCE_BUS_BITS-1:0]                  presence_west_in,
  input  logic [PRESENCE_BUS_BITS-1:0]                  presence_east_in,
  output logic [PRESENCE_BUS_BITS-1:0]                  presence_west_out,
  output logic [PRESENCE_BUS_BITS-1:0]                  presence_east_out,
  output logic [(2*PRESENCE_SLOTS+1)*PRESENCE_BITS-1:0] aligned_words
);

  // FORWARDING REGISTERS
  logic [PRESENCE_BITS-1:0] own_age1;
  logic [PRESENCE_BITS-1:0] west_slot0_age2;
  logic [PRESENCE_BITS-1:0] west_slot1_age3;
  logic [PRESENCE_BITS-1:0] east_slot0_age2;
  logic [PRESENCE_BITS-1:0] east_slot1_age3;

  always_ff @(posedge clk) begin
    own_age1 <= presence_word;
    west_slot0_age2 <= presence_west_in[0 +: PRESENCE_BITS];
    west_slot1_age3 <= presence_west_in[PRESENCE_BITS +: PRESENCE_BITS];
    east_slot0_age2 <= presence_east_in[0 +: PRESENCE_BITS];
    east_slot1_age3 <= presence_east_in[PRESENCE_BITS +: PRESENCE_BITS];
  end

  assign presence_east_out = {west_slot1_age3, west_slot0_age2, own_age1};
  assign presence_west_out = {east_slot1_age3, east_slot0_age2, own_age1};

  // ALIGNMENT
  logic [PRESENCE_BITS-1:0] own_age2;
  logic [PRESENCE_BITS-1:0] own_age3;
  logic [PRESENCE_BITS-1:0] west_slot0_age3;
  logic [PRESENCE_BITS-1:0] east_slot0_age3;

  always_ff @(posedge clk) begin
    own_age2 <= own_age1;
    own_age3 <= own_age2;
    west_slot0_age3 <= west_slot0_age2;
    east_slot0_age3 <= east_slot0_age2;
  end

  // Slot 2 arrives at age 3 from the neighbour's forwarding register and is used as it stands.
  assign aligned_words = {presence_east_in[2*PRESENCE_BITS +: PRESENCE_BITS],
                          east_slot1_age3,
                          east_slot0_age3,
                          own_age3,
                          west_slot0_age3,
                          west_slot1_age3,
                          presence_west_in[2*PRESENCE_BITS +: PRESENCE_BITS]};

endmodule
