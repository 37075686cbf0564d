# Leave every grant and lookup of the acknowledged queue as it is at a last pass, as the egress
# did when it relied on the acknowledge waiting for continuing grants
s/^\(    assign [a-z0-9]*_void *= \)tail_mark && /\11'b0 \&\& tail_mark \&\& /
