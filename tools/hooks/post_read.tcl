# Layout tool settings after the design is read
set_effort normal
