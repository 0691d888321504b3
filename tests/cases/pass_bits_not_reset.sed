s/      pass_expired <= '0;/      pass_expired <= pass_expired;/
