"""Reference model of the receive link aggregator."""
