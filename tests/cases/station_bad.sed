# a core reset returns the core side to idle even while it holds an acknowledged access
s/if (!acknowledged) begin/if (1'b1) begin/
