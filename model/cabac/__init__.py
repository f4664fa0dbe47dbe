"""Reference model of the Maribo-CABAC residual encoder."""
