proc at_mean_arrival {clock} {list -clock $clock}
