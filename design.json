{
    "top": "sge_top",
    "files": [
        "rtl/lib/*.sv",
        "rtl/lane/*.sv",
        "rtl/*.sv"
    ],
    "inc": [],
    "clocks": [
        {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
        {"port": "lite_clk", "period_ns": 1.886, "target_ns": 1.886},
        {"port": "sb_clk",   "period_ns": 10,    "target_ns": 10}
    ],
    "reset": {"port": "core_rst_n", "active": "low", "sync": false},
    "more_resets": [
        {"port": "lite_rst_n", "active": "low", "sync": false},
        {"port": "sb_rst_n",   "active": "low", "sync": false}
    ],
    "bench": {
        "top": "sge_tb",
        "files": ["tb/sge_phy_link_pkg.sv", "tb/sge_tb.sv"],
        "inc": [],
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
    "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "d2d_phy", "sge_lane"],
    "platform": "asap7",
    "flow": {
        "config": "mk/flow.mk",
        "sdc": ["constraints/sge_top.sdc"]
    },
    "goal": null,
    "lineage": {"kind": "own", "documents": []}
}
