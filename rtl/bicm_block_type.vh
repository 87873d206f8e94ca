// Block interleaver type of a mode, 1 for Type B

// A row holds one bit for each constellation, indexed by cons. Only the
// encoder input includes this file, so the table is counted once in coverage.
function automatic block_type_b(input len16k, input [3:0] rate, input [2:0] cons);
    reg [5:0] block_row;
    begin
        case ({len16k, rate})
            5'b0_0011: block_row = 6'b011010;
            5'b0_0100: block_row = 6'b001000;
            5'b0_0101: block_row = 6'b111100;
            5'b0_0110: block_row = 6'b001010;
            5'b0_0111: block_row = 6'b010110;
            5'b0_1000: block_row = 6'b011100;
            5'b0_1001: block_row = 6'b011000;
            5'b0_1011: block_row = 6'b001100;
            5'b1_0100: block_row = 6'b111111;
            5'b1_0101: block_row = 6'b110111;
            5'b1_0110: block_row = 6'b110000;
            5'b1_0111: block_row = 6'b110111;
            5'b1_1000: block_row = 6'b110000;
            5'b1_1001: block_row = 6'b111010;
            5'b1_1010: block_row = 6'b110000;
            5'b1_1011: block_row = 6'b110010;
            default:   block_row = 6'b000000;
        endcase
        block_type_b = (cons < 3'd6) && block_row[cons];
    end
endfunction
