To be written.
