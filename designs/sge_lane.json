{
    "top": "sge_lane",
    "files": [
        "rtl/lib/*.sv",
        "rtl/lane/*.sv"
    ],
    "inc": [],
    "clocks": [
        {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943}
    ],
    "reset": {"port": "core_rst_n", "active": "low", "sync": true},
    "bench": {
        "top": "sge_tb",
        "files": ["rtl/*.sv", "tb/sge_phy_link_pkg.sv", "tb/sge_tb.sv"],
        "inc": [],
        "instance": "dut.g_lane[0].u_lane",
        "plusargs": [
            "+test=workload",
            "+test=dense32",
            "+test=dense4",
            "+test=coalesce",
            "+test=retire",
            "+test=reject",
            "+test=core_reset",
            "+test=lite_reset",
            "+test=sb_reset",
            "+test=protocol",
            "+test=backpressure",
            "+test=registers"
        ]
    },
    "spec": "doc/spec.rst",
    "model": "model/sge_model.py",
    "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
    "platform": "asap7",
    "flow": {
        "config": "mk/flow.mk",
        "sdc": ["constraints/sge_lane.sdc"]
    },
    "goal": null,
    "lineage": {"kind": "own", "documents": []}
}
