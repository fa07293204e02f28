// Internal signals of the snapshot store that the testbench watches

`define SNAPSHOT_BLOCK_WRITE(c) dut.channel[c].store.strobe
`define SNAPSHOT_BLOCK_READ(c) (dut.channel[c].store.block_select != '0)
`define SNAPSHOT_OPEN dut.read_open
`define SNAPSHOT_RECORD dut.frozen_record
