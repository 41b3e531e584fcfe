// The block at the bench's LANES, for the directed runs at another size than the default.
`define MTA_DUT mta #(.LANES(`MTA_LANES))
