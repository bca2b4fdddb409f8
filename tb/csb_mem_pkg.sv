package csb_mem_pkg;

    typedef struct {
        int          macro;
        int          words;
        int          address;
        logic [63:0] data;
        logic [63:0] mask;
        longint      stamp;
    } mem_write_t;

    int         macro_count = 0;
    int         collisions = 0;
    mem_write_t writes[$];

    function automatic int register_macro();
        macro_count = macro_count + 1;
        return macro_count - 1;
    endfunction

    function automatic void publish_write(int macro, int words, int address,
                                          logic [63:0] data, logic [63:0] mask,
                                          longint stamp);
        mem_write_t entry;
        entry.macro = macro;
        entry.words = words;
        entry.address = address;
        entry.data = data;
        entry.mask = mask;
        entry.stamp = stamp;
        writes.push_back(entry);
    endfunction

    function automatic void note_collision();
        collisions = collisions + 1;
    endfunction

endpackage
