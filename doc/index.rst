=========================================
RDEC Soft-Input Raptor Decoder
=========================================

RDEC is a soft-input Raptor decoder for one received carrier of a satellite
terminal modem, built as a flat hard macro on ASAP7 at a 1.0 GHz core clock.
Its documents are listed below. Measured figures in them name their run in the
run table (RDEC runs, section 1).

=======================  ======================  ===================================================
Document                 File                    Content
=======================  ======================  ===================================================
Specification            ``spec.rst``            code, arithmetic, memories, schedule, hazards, stop
                                                 rule, throughput, clocks, floorplan, power, timing,
                                                 scan, spare cells, sizes by module, verification
                                                 status
Interface specification  ``interface.rst``       ports, stream formats, error codes, registers,
                                                 ordering and reset behaviour at the ports
Integration notes        ``integration.rst``     clocks, resets and scan chains, port budgets,
                                                 pin map, software sequences, supply pins, power
                                                 and the IR drop share, routing layers and
                                                 keep-outs, hand-off views and their make
                                                 targets, test, spare cells and metal-only ECOs
Design review            ``design_review.rst``   review findings, their fixes and the runs that
                                                 cover them
=======================  ======================  ===================================================
