// SCHEDULE OPERATIONS (the same codes are in tests/gen_cases.py)
localparam logic [7:0] OP_END          = 8'h00;
localparam logic [7:0] OP_EPOCH        = 8'h01;
localparam logic [7:0] OP_PROFILE      = 8'h02;
localparam logic [7:0] OP_CODE         = 8'h03;
localparam logic [7:0] OP_WRITE        = 8'h04;
localparam logic [7:0] OP_READ         = 8'h05;
localparam logic [7:0] OP_QCMD         = 8'h06;
localparam logic [7:0] OP_FRAME_END    = 8'h07;
localparam logic [7:0] OP_READY        = 8'h08;
localparam logic [7:0] OP_POR          = 8'h09;
localparam logic [7:0] OP_HRESET       = 8'h0A;
localparam logic [7:0] OP_HRESET_AFTER = 8'h0B;
localparam logic [7:0] OP_AHBCHK       = 8'h0C;
localparam logic [7:0] OP_WRITE2       = 8'h0D;
localparam logic [7:0] OP_RESTART2     = 8'h0E;
localparam logic [7:0] OP_HEADER       = 8'h0F;
localparam logic [7:0] OP_STOP_CLEAR   = 8'h10;
localparam logic [7:0] OP_RESTART_DONE = 8'h11;

// RESTART_DONE OPERATIONS
localparam int RD_COMMAND      = 1;
localparam int RD_HRESET       = 2;
localparam int RD_HRESET_ALONE = 3;
localparam int RD_REGISTERS    = 4;
localparam int RD_SAME_CYCLE   = 5;

localparam int RD_RETURNS_AFTER  = 0;
localparam int RD_RETURNS_DURING = 1;
localparam int RD_RETURNS_WITHIN = 2;

// READY PATTERNS
localparam int READY_HIGH        = 0;
localparam int READY_LOW         = 1;
localparam int READY_STUTTER     = 2;
localparam int READY_LOW_AT_BEAT = 3;

// QUADRANT CLASSES OF A DUMP
localparam int CLASS_EXACT       = 0;
localparam int CLASS_ZERO_FLAG   = 1;
localparam int CLASS_ZERO_NOFLAG = 2;
localparam int CLASS_FLAG_TAIL   = 3;
localparam int CLASS_ANY         = 4;
localparam int CLASS_NOFLAG      = 5;
localparam int CLASS_PREFIX      = 6;
localparam int CLASS_PROBE       = 7;

// REGISTERS
localparam logic [11:0] REG_ID         = 12'h000;
localparam logic [11:0] REG_CTRL       = 12'h004;
localparam logic [11:0] REG_FRAME      = 12'h008;
localparam logic [11:0] REG_HIST       = 12'h00C;
localparam logic [11:0] REG_COMMIT     = 12'h010;
localparam logic [11:0] REG_QCMD       = 12'h014;
localparam logic [11:0] REG_STATUS     = 12'h018;
localparam logic [11:0] REG_FRAME_NUM  = 12'h01C;
localparam logic [11:0] REG_IRQ_STATUS = 12'h020;
localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;
localparam logic [11:0] REG_ZONE_CFG   = 12'h040;
localparam logic [11:0] REG_ZONE_ACT   = 12'h0C0;

localparam logic [31:0] ID_VALUE = 32'h0CC2_0001;

// LIMITS
localparam int DATA_BEATS    = 2048;
localparam int DUMP_BEATS    = 2049;
localparam int SLOT_BEATS    = 512;
localparam int DUMP_RD_LIMIT = 2100;
localparam int RESTART_LIMIT = 1000;  // bench timeout; the specification's 270 is a figure
localparam int RESTART_TARGET = 270;
localparam int RESTART_JITTER = 12;   // STATUS polling and the snapshot crossing
localparam int RD_SET_LIMIT   = 24;   // hclk cycles for RESTART_DONE to follow RUN in STATUS

// First accepted cycle after a restart, counted from the step at the end of its QCMD write.
// Five hclk cycles of staging take 13 or 14 steps by phase, and 143 more follow: four to
// take the command, STOP 2, RESET 7, CLEAR 128 and two to enter RUN and accept.
localparam int RESTART_FIRST_MIN = 156;
localparam int RESTART_FIRST_MAX = 157;
