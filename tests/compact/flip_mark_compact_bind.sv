// ----------------------------------------------------------------------------
// flip_mark_compact_bind.sv    Flip marker on flip_due of the compact RTL
// ----------------------------------------------------------------------------

bind page_flip flip_mark u_flip_mark (
    .fab_clk (fab_clk),
    .flip    (flip_due)
);
