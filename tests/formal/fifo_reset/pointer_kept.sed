/if (write_request_seen) begin/{
n
s/read_pointer <= '0;/read_pointer <= read_pointer;/
}
