DROP_COUNT holds [0-9]+ one edge after its clear
