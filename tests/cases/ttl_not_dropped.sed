s/assign expired = out_walk\.packet\.ttl == '0;/assign expired = 1'b0;/
