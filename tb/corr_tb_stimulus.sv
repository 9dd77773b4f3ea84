// Testbench stimulus

package corr_tb_stimulus;

    localparam string CASE_FOLDER = "tests/cases/";
    localparam int STREAM_LENGTH = 140000;
    localparam real SAMPLE_RATE = 35.0e6;
    localparam real CHIPS_PER_SAMPLE = 1023.0 / 35000.0;
    localparam int E1_LENGTH = 4092;
    localparam int CA_LENGTH = 1023;

    // Nominal code word, 1,023 chips per 35,000 samples
    localparam bit [31:0] NOMINAL_CODE_WORD = 32'd125535758;

    bit stimulus_failed = 0;
    string stimulus_error = "";

    // Code memories and the stream read from the case folder
    bit [31:0] code_images [string][256];
    logic [7:0] stream_samples [STREAM_LENGTH];
    string stream_name = "";

    // Synthesized E1 paths, added on top of the stream in use
    typedef struct {
        string code;
        real amplitude;
        real delay;
        real doppler_hz;
        real phase_deg;
        longint first_sample;
        longint end_sample;
    } path_t;

    path_t paths [$];
    logic [7:0] synthesized [$];

    // Samples that a test sets one by one, and the sample from which the others are 0
    logic [7:0] set_samples [longint];
    longint silent_from = -1;
    longint last_read = -1;

    function automatic void stimulus_fault(string message);
        if (!stimulus_failed) begin
            stimulus_error = message;
        end
        stimulus_failed = 1;
    endfunction

    // Read hex words, one a line, and demand exactly the expected count
    function automatic int read_hex(string path, int count, ref logic [31:0] words [$]);
        int handle;
        int status;
        logic [31:0] word;
        words.delete();
        handle = $fopen(path, "r");
        if (handle == 0) begin
            stimulus_fault({"missing case file ", path});
            return 0;
        end
        forever begin
            status = $fscanf(handle, "%h", word);
            if (status != 1) begin
                break;
            end
            words.push_back(word);
        end
        $fclose(handle);
        if (words.size() != count) begin
            stimulus_fault($sformatf("case file %s holds %0d words, expected %0d", path, words.size(), count));
            return 0;
        end
        return 1;
    endfunction

    function automatic bit load_code(string name);
        logic [31:0] words [$];
        if (code_images.exists(name)) begin
            return 1;
        end
        if (!read_hex({CASE_FOLDER, name, ".code.hex"}, 256, words)) begin
            return 0;
        end
        foreach (words[index]) begin
            code_images[name][index] = words[index];
        end
        return 1;
    endfunction

    // Read a stream and make it the one in use
    function automatic bit select_stream(string name);
        logic [31:0] words [$];
        stream_name = name;
        paths.delete();
        synthesized.delete();
        set_samples.delete();
        silent_from = -1;
        if (!read_hex({CASE_FOLDER, name, ".adc.hex"}, STREAM_LENGTH, words)) begin
            return 0;
        end
        foreach (words[index]) begin
            if (words[index] > 32'hFF) begin
                stimulus_fault({"sample wider than 8 bits in ", name});
                return 0;
            end
            stream_samples[index] = words[index][7:0];
        end
        return 1;
    endfunction

    function automatic bit code_chip(string name, int pilot, int chip);
        int word;
        word = (pilot ? 128 : 0) + chip / 32;
        return code_images[name][word][chip % 32];
    endfunction

    // Add a path from a given global sample on, before that sample is driven
    function automatic void add_path(path_t path);
        if (path.first_sample < synthesized.size()) begin
            stimulus_fault("a synthesized path was added after its first sample was driven");
            return;
        end
        paths.push_back(path);
    endfunction

    // End the paths of one code at a sample not yet driven
    function automatic void end_paths(string code, longint sample);
        if (sample < synthesized.size()) begin
            stimulus_fault("a synthesized path was ended after its last sample was driven");
            return;
        end
        foreach (paths[index]) begin
            if (paths[index].code == code && paths[index].end_sample > sample) begin
                paths[index].end_sample = sample;
            end
        end
    endfunction

    function automatic int signed_nibble(logic [3:0] value);
        return int'($signed(value));
    endfunction

    function automatic int quantize(real value);
        int level;
        level = $rtoi($floor(value + 0.5));
        if (level > 7) begin
            level = 7;
        end
        if (level < -8) begin
            level = -8;
        end
        return level;
    endfunction

    // Background sample plus each path's (e_B - e_C) / sqrt(2) with the sine-phased subcarrier,
    // built the way the case generator builds its E1 streams
    function automatic logic [7:0] synthesize(longint sample);
        logic [7:0] background;
        real in_phase;
        real quadrature;
        int level_i;
        int level_q;
        background = stream_samples[sample % STREAM_LENGTH];
        in_phase = real'(signed_nibble(background[7:4]));
        quadrature = real'(signed_nibble(background[3:0]));
        foreach (paths[index]) begin
            real position;
            real fraction;
            real value;
            real angle;
            int chip;
            if (sample < paths[index].first_sample || sample >= paths[index].end_sample) begin
                continue;
            end
            position = (real'(sample) - paths[index].delay) * CHIPS_PER_SAMPLE;
            position = position - $floor(position / E1_LENGTH) * E1_LENGTH;
            chip = $rtoi($floor(position));
            if (chip >= E1_LENGTH) begin
                chip = 0;
            end
            fraction = position - $floor(position);
            value = real'((1 - 2 * int'(code_chip(paths[index].code, 0, chip)))
                          - (1 - 2 * int'(code_chip(paths[index].code, 1, chip)))) / $sqrt(2.0);
            if (fraction >= 0.5) begin
                value = -value;
            end
            angle = 2.0 * 3.14159265358979 * (paths[index].doppler_hz * real'(sample) / SAMPLE_RATE
                                              + paths[index].phase_deg / 360.0);
            in_phase += paths[index].amplitude * value * $cos(angle);
            quadrature += paths[index].amplitude * value * $sin(angle);
        end
        level_i = quantize(in_phase);
        level_q = quantize(quadrature);
        return {level_i[3:0], level_q[3:0]};
    endfunction

    // Drive 0 from a sample not yet driven on, apart from samples set one by one
    function automatic void silence_from(longint sample);
        if (sample <= last_read) begin
            stimulus_fault("the stream was silenced from a sample already driven");
            return;
        end
        silent_from = sample;
    endfunction

    function automatic void set_sample(longint sample, logic [7:0] value);
        if (sample <= last_read) begin
            stimulus_fault($sformatf("sample %0d was set after it was driven", sample));
            return;
        end
        set_samples[sample] = value;
    endfunction

    // Global sample k of the stream in use
    function automatic logic [7:0] adc_sample(longint sample);
        if (sample > last_read) begin
            last_read = sample;
        end
        if (set_samples.exists(sample)) begin
            return set_samples[sample];
        end
        if (silent_from >= 0 && sample >= silent_from) begin
            return 8'h00;
        end
        if (paths.size() == 0) begin
            return stream_samples[sample % STREAM_LENGTH];
        end
        while (synthesized.size() <= sample) begin
            synthesized.push_back(synthesize(synthesized.size()));
        end
        return synthesized[sample];
    endfunction

    // Carrier word that wipes a Doppler, 2^-32 cycle per sample
    function automatic bit [31:0] carrier_word(real doppler_hz);
        longint word;
        word = $rtoi($floor(doppler_hz / SAMPLE_RATE * 4294967296.0 + 0.5));
        return word[31:0];
    endfunction

endpackage
