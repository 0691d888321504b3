s/assign expired = (out_walk\.packet\.ttl == '0) \& ~pass_expired;/assign expired = out_walk.packet.ttl == '0;/
