// Solver float two-product unit, a b - c d or a b + c d exact and truncated once, four stages.
module skr_ftp #(
    parameter int WIDTH = 17                   // mantissa bits
) (
    input  logic             clk,
    input  logic [WIDTH+8:0] a,                // {sign, exponent[7:0], mantissa}
    input  logic [WIDTH+8:0] b,
    input  logic [WIDTH+8:0] c,
    input  logic [WIDTH+8:0] d,
    input  logic             scaled,           // a is a pivot taken as its mantissa, c is taken times 2^(128 - exponent of a)
    input  logic             negate,           // subtracts the second product
    input  logic             floor,            // a result below 256 gives 256
    output logic             floored,          // the floor was applied, with result
    output logic [WIDTH+8:0] result            // stage 4 register
);

    localparam int WORD = WIDTH + 9;
    localparam int PRODUCT = 2 * WIDTH;
    localparam int WINDOW = PRODUCT + 2;       // aligned product with two guard bits
    localparam int TOTAL = PRODUCT + 3;        // sum with its carry
    localparam logic [WORD-1:0] FLOOR = {1'b0, 8'd136, 1'b1, (WIDTH - 1)'(0)};

    function automatic logic [5:0] trailing_zeros(input logic [WIDTH-1:0] mantissa);
        logic [5:0] count;
        count = 6'(WIDTH);
        for (int i = WIDTH - 1; i >= 0; i--) begin
            if (mantissa[i]) begin
                count = 6'(i);
            end
        end
        return count;
    endfunction

    // Sums of three and four exponents as carry-save levels and one
    // carry-propagate adder. Each level can take a carry-in of 1 at its bottom.
    function automatic logic [10:0] add3(input logic [10:0] x, input logic [10:0] y, input logic [10:0] z,
                                         input logic carry);
        logic [10:0] majority;
        majority = (x & y) | (x & z) | (y & z);
        return (x ^ y ^ z) + {majority[9:0], carry};
    endfunction

    function automatic logic [10:0] add4(input logic [10:0] x, input logic [10:0] y, input logic [10:0] z,
                                         input logic [10:0] w, input logic [1:0] carry);
        logic [10:0] majority;
        majority = (x & y) | (x & z) | (y & z);
        return add3(x ^ y ^ z, {majority[9:0], carry[0]}, w, carry[1]);
    endfunction

    localparam int DIGITS = WIDTH / 2 + 1;     // radix-4 digits of an unsigned factor

    function automatic int rows_at(input int level);
        int n;
        n = DIGITS;
        for (int l = 0; l < level; l++) begin
            n = 2 * (n / 3) + n % 3;
        end
        return n;
    endfunction

    function automatic int levels();
        int l;
        l = 0;
        while (rows_at(l) > 2) begin
            l++;
        end
        return l;
    endfunction

    localparam int LEVELS = levels();

    // STAGE 1: EXPONENTS
    // In the scaled mode the exponent of c becomes e_c + 128 - e_a and is packed
    // like any result: below 1 the second product is zero, above 255 c becomes
    // the largest float. The exponent difference of the two products is then
    // e_a + e_b - e_c - e_d in both modes, unless c saturates.
    logic signed [9:0]  gap;
    logic               c_under;
    logic               c_over;
    logic signed [10:0] plain_difference;
    logic signed [10:0] over_difference;
    logic signed [10:0] difference_next;
    logic               first_zero;
    logic               second_zero;
    logic               swap;
    logic               small_zero;
    logic [9:0]         first_exponent;
    logic [9:0]         second_exponent;
    logic [5:0]         first_trailing;
    logic [5:0]         second_trailing;
    logic               first_sign;
    logic               second_sign;

    assign gap = signed'({2'b00, a[WIDTH+7:WIDTH]}) - signed'({2'b00, c[WIDTH+7:WIDTH]});
    assign c_under = scaled && gap > 10'sd127;
    assign c_over = scaled && gap < -10'sd127;
    assign plain_difference = add4({3'b000, a[WIDTH+7:WIDTH]}, {3'b000, b[WIDTH+7:WIDTH]}, ~{3'b000, c[WIDTH+7:WIDTH]},
                                   ~{3'b000, d[WIDTH+7:WIDTH]}, 2'b11);
    assign over_difference = add3({3'b000, b[WIDTH+7:WIDTH]}, ~{3'b000, d[WIDTH+7:WIDTH]}, -11'sd126, 1'b0);
    assign difference_next = c_over ? over_difference : plain_difference;
    assign first_zero = a[WIDTH-1:0] == '0 || b[WIDTH-1:0] == '0;
    assign second_zero = c[WIDTH-1:0] == '0 || d[WIDTH-1:0] == '0 || c_under;
    assign first_sign = a[WIDTH+8] ^ b[WIDTH+8];
    assign second_sign = c[WIDTH+8] ^ d[WIDTH+8] ^ negate;

    // The second product is the smaller one when it is zero, so that a zero
    // pair leaves the zero first product as the larger.
    assign swap = !second_zero && (first_zero || difference_next < 11'sd0);
    assign small_zero = swap ? first_zero : second_zero;
    assign first_exponent = (scaled ? 10'd128 : {2'b00, a[WIDTH+7:WIDTH]}) + {2'b00, b[WIDTH+7:WIDTH]};
    assign second_exponent = c_over ? 10'd255 + {2'b00, d[WIDTH+7:WIDTH]}
                           : (scaled ? 10'(add4({3'b000, c[WIDTH+7:WIDTH]}, {3'b000, d[WIDTH+7:WIDTH]}, ~{3'b000, a[WIDTH+7:WIDTH]}, 11'd128, 2'b01))
                                     : {2'b00, c[WIDTH+7:WIDTH]} + {2'b00, d[WIDTH+7:WIDTH]});

    // Trailing zeros of a product are those of its factors, so the sticky bit
    // of the aligned smaller product needs no wide OR.
    assign first_trailing = trailing_zeros(a[WIDTH-1:0]) + trailing_zeros(b[WIDTH-1:0]);
    assign second_trailing = (c_over ? 6'd0 : trailing_zeros(c[WIDTH-1:0])) + trailing_zeros(d[WIDTH-1:0]);

    // STAGE 1: PARTIAL PRODUCTS
    // Each product is reduced to a sum and a carry row by carry-save levels. A
    // saturated c gives (2^WIDTH - 1) d, formed beside the tree.
    logic [1:0][WIDTH-1:0]        factor_x;
    logic [1:0][WIDTH-1:0]        factor_y;
    logic [1:0][1:0][PRODUCT-1:0] tree;

    assign factor_x = {c[WIDTH-1:0], a[WIDTH-1:0]};
    assign factor_y = {d[WIDTH-1:0], b[WIDTH-1:0]};

    // Booth rows
    // Digit j of y is y[2j-1] + y[2j] - 2 y[2j+1]. Its row is x or 2x, or the
    // inverse of either for a negative digit, whose carry-in is placed in the
    // free low columns of the next row. The sign extensions and their
    // correction fold into the constant ones at the top of each row. Code 111
    // is taken as +0 rather than -0, so its term is zero. The last digit is
    // never negative, because y is unsigned.
    for (genvar p = 0; p < 2; p++) begin : g_product
        logic [2*DIGITS:0]              multiplier;
        logic [DIGITS-1:0][PRODUCT-1:0] rows;

        assign multiplier = (2 * DIGITS + 1)'({factor_y[p], 1'b0});

        for (genvar j = 0; j < DIGITS; j++) begin : g_row
            logic [2:0]     code;
            logic           one;
            logic           two;
            logic           negative;
            logic [WIDTH:0] term;

            assign code = multiplier[2*j+2 -: 3];
            assign one = code[1] ^ code[0];
            assign two = (code == 3'b100) || (code == 3'b011);
            assign negative = code[2] && !(code[1] && code[0]);
            assign term = ({1'b0, factor_x[p]} & {(WIDTH + 1){one && !code[2]}})
                        | ({factor_x[p], 1'b0} & {(WIDTH + 1){two && !code[2]}})
                        | (~{1'b0, factor_x[p]} & {(WIDTH + 1){one && code[2]}})
                        | (~{factor_x[p], 1'b0} & {(WIDTH + 1){two && code[2]}});

            if (j == 0) begin : g_first
                assign rows[j] = PRODUCT'({!negative, negative, negative, term});
            end else if (j < DIGITS - 1) begin : g_middle
                assign rows[j] = PRODUCT'({1'b1, !negative, term, 1'b0, g_row[j-1].negative}) << (2 * j - 2);
            end else begin : g_last
                assign rows[j] = PRODUCT'({term, 1'b0, g_row[j-1].negative}) << (2 * j - 2);
            end
        end

        for (genvar l = 0; l < LEVELS; l++) begin : g_level
            localparam int N = rows_at(l);
            localparam int M = rows_at(l + 1);

            logic [N-1:0][PRODUCT-1:0] level_in;
            logic [M-1:0][PRODUCT-1:0] level_out;

            if (l == 0) begin : g_first
                assign level_in = rows;
            end else begin : g_next
                assign level_in = g_level[l-1].level_out;
            end

            for (genvar g = 0; g < N / 3; g++) begin : g_group
                logic [PRODUCT-1:0] x;
                logic [PRODUCT-1:0] y;
                logic [PRODUCT-1:0] z;

                assign x = level_in[3 * g];
                assign y = level_in[3 * g + 1];
                assign z = level_in[3 * g + 2];
                assign level_out[2 * g] = x ^ y ^ z;
                assign level_out[2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
            end

            for (genvar r = 0; r < N % 3; r++) begin : g_pass
                assign level_out[2 * (N / 3) + r] = level_in[3 * (N / 3) + r];
            end
        end

        assign tree[p] = g_level[LEVELS-1].level_out;
    end

    // Saturated rows
    // The rows are d 2^WIDTH + 1 and the inverse of d, whose sum is
    // (2^WIDTH - 1) d modulo 2^PRODUCT with no subtractor.
    logic [1:0][PRODUCT-1:0] saturated;
    logic [1:0][PRODUCT-1:0] second_rows;

    assign saturated = {{d[WIDTH-1:0], WIDTH'(1)}, ~PRODUCT'(d[WIDTH-1:0])};
    assign second_rows = c_over ? saturated : tree[1];

    logic [1:0][PRODUCT-1:0] big_rows;
    logic [1:0][PRODUCT-1:0] small_rows;
    logic                    big_sign;
    logic                    subtract;
    logic [9:0]              big_exponent;
    logic signed [10:0]      difference;
    logic [5:0]              small_trailing;
    logic                    small_empty;
    logic                    floor_1;

    always_ff @(posedge clk) begin
        big_rows <= swap ? second_rows : tree[0];
        small_rows <= swap ? tree[0] : second_rows;
        big_sign <= swap ? second_sign : first_sign;
        subtract <= first_sign ^ second_sign;
        big_exponent <= swap ? second_exponent : first_exponent;
        difference <= difference_next;
        small_trailing <= swap ? first_trailing : second_trailing;
        small_empty <= small_zero;
        floor_1 <= floor;
    end

    // STAGE 2: PRODUCTS AND COARSE ALIGNMENT
    // The smaller product is aligned to the larger with two guard bits, by
    // multiples of four places here and the rest in stage 3. A subtraction
    // takes one more unit off the guard bits when anything nonzero was shifted
    // out, which gives the truncation of the exact difference. Only products
    // less than two places apart can give a negative difference, and those
    // have no sticky bit, so they are compared here and subtracted the other way.
    logic [PRODUCT-1:0] big_product;
    logic [PRODUCT-1:0] small_product;
    logic [10:0]        distance;
    logic               out_of_range;
    logic [WINDOW-1:0]  coarse_next;
    logic               sticky_next;
    logic               reverse_next;

    assign big_product = big_rows[0] + big_rows[1];
    assign small_product = small_rows[0] + small_rows[1];
    assign distance = difference[10] ? 11'(-difference) : 11'(difference);
    assign out_of_range = small_empty || distance > 11'd63;
    assign coarse_next = out_of_range ? WINDOW'(0) : ({small_product, 2'b00} >> {distance[5:2], 2'b00});
    assign sticky_next = subtract && !small_empty && ({5'd0, small_trailing} + 11'd2 < distance);
    assign reverse_next = subtract && !small_empty
                       && ((distance == 11'd0 && small_product > big_product)
                        || (distance == 11'd1 && {1'b0, small_product} > {big_product, 1'b0}));

    logic [PRODUCT-1:0] big;
    logic [WINDOW-1:0]  coarse;
    logic [1:0]         fine;
    logic               sticky;
    logic               reverse;
    logic               subtract_2;
    logic               sign_2;
    logic [9:0]         exponent_2;
    logic               floor_2;

    always_ff @(posedge clk) begin
        big <= big_product;
        coarse <= coarse_next;
        fine <= distance[1:0];
        sticky <= sticky_next;
        reverse <= reverse_next;
        subtract_2 <= subtract;
        sign_2 <= big_sign;
        exponent_2 <= big_exponent;
        floor_2 <= floor_1;
    end

    // STAGE 3: FINE ALIGNMENT AND SUM
    // One adder forms the sum or the difference, whose operands were ordered in
    // stage 2. The packed exponent will be e_big - 126 - leading zeros, so its
    // limits are turned into limits on the leading zeros here.
    logic [WINDOW-1:0]  aligned;
    logic [TOTAL-1:0]   minuend;
    logic [TOTAL-1:0]   subtrahend;
    logic [TOTAL-1:0]   magnitude_next;
    logic signed [10:0] base;

    assign aligned = coarse >> fine;
    assign minuend = reverse ? {1'b0, aligned} : {1'b0, big, 2'b00};
    assign subtrahend = reverse ? {1'b0, big, 2'b00} : {1'b0, aligned};
    assign magnitude_next = subtract_2 ? minuend + ~subtrahend + TOTAL'(!sticky) : minuend + subtrahend;
    assign base = signed'({1'b0, exponent_2}) - 11'sd126;

    function automatic logic [5:0] limit(input logic signed [10:0] value);
        if (value < 11'sd0) begin
            return 6'd0;
        end else if (value > 11'sd63) begin
            return 6'd63;
        end
        return value[5:0];
    endfunction

    logic [TOTAL-1:0] magnitude;
    logic        sign_3;
    logic [7:0]  base_3;
    logic [5:0]  zero_limit;       // leading zeros from which the exponent is below 1
    logic [5:0]  saturate_limit;   // leading zeros below which it is above 255
    logic [5:0]  floor_limit;      // leading zeros from which it is below 136
    logic        floor_3;

    always_ff @(posedge clk) begin
        magnitude <= magnitude_next;
        sign_3 <= sign_2 ^ reverse;
        base_3 <= base[7:0];
        zero_limit <= limit(base);
        saturate_limit <= limit(base - 11'sd255);
        floor_limit <= limit(base - 11'sd135);
        floor_3 <= floor_2;
    end

    // STAGE 4: NORMALIZE, PACK, FLOOR
    logic [5:0]       leading;
    logic [TOTAL-1:0] normalized;
    logic             zero;
    logic             floor_now;
    logic [WORD-1:0]  word;

    always_comb begin
        leading = 6'(TOTAL);
        for (int i = 0; i < TOTAL; i++) begin
            if (magnitude[i]) begin
                leading = 6'(TOTAL - 1 - i);
            end
        end
    end

    assign normalized = magnitude << leading;
    assign zero = magnitude == '0 || leading >= zero_limit;
    assign floor_now = floor_3 && (zero || sign_3 || leading >= floor_limit);

    always_comb begin
        if (zero) begin
            word = '0;
        end else if (leading < saturate_limit) begin
            word = {sign_3, 8'hFF, {WIDTH{1'b1}}};
        end else begin
            word = {sign_3, 8'(base_3 - {2'b00, leading}), normalized[TOTAL-1 -: WIDTH]};
        end
    end

    always_ff @(posedge clk) begin
        result <= floor_now ? FLOOR : word;
        floored <= floor_now;
    end

endmodule
