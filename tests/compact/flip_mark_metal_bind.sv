// ----------------------------------------------------------------------------
// flip_mark_metal_bind.sv    Flip marker on flip_now of the metal RTL
// ----------------------------------------------------------------------------

bind page_flip flip_mark u_flip_mark (
    .fab_clk (fab_clk),
    .flip    (flip_now)
);
