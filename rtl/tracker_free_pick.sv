// Free slot pick

module tracker_free_pick import rou_pkg::*; (
  input  logic [SLOTS-1:0]     free,
  input  logic                 enable,
  output logic                 found,
  output logic [SLOT_BITS-1:0] slot,
  output logic [SLOTS-1:0]     taken
);

  localparam int GROUP_SIZE = 32;
  localparam int GROUPS = SLOTS / GROUP_SIZE;
  localparam int OFFSET_BITS = $clog2(GROUP_SIZE);
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic [GROUPS-1:0]      group_found;
  logic [GROUP_SIZE-1:0]  group_onehot [GROUPS];
  logic [OFFSET_BITS-1:0] group_offset [GROUPS];
  logic [GROUPS-1:0]      chosen;
  logic [GROUP_BITS-1:0]  chosen_group;
  logic [OFFSET_BITS-1:0] chosen_offset;

  // find the lowest free slot of every group
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    tracker_first_set #(
      .WIDTH (GROUP_SIZE)
    ) u_first (
      .request (free[group*GROUP_SIZE +: GROUP_SIZE]),
      .found   (group_found[group]),
      .onehot  (group_onehot[group]),
      .index   (group_offset[group])
    );
  end

  // pick the lowest group that has one
  tracker_first_set #(
    .WIDTH (GROUPS)
  ) u_group (
    .request (group_found),
    .found   (found),
    .onehot  (chosen),
    .index   (chosen_group)
  );

  // select its offset
  always_comb begin
    chosen_offset = '0;
    for (int group = 0; group < GROUPS; group++) begin
      chosen_offset |= chosen[group] ? group_offset[group] : '0;
    end
  end

  assign slot = {chosen_group, chosen_offset};

  // take the slot out of the bitmap only when it is pushed
  for (genvar group = 0; group < GROUPS; group++) begin : g_taken
    assign taken[group*GROUP_SIZE +: GROUP_SIZE] = {GROUP_SIZE{chosen[group] & enable}} & group_onehot[group];
  end

endmodule
