# Frozen parts of the ECO layout
# Written by flow/eco/frozen.py from build/flow/final/patch_evaluator.def and build/eco/final/patch_evaluator.def (make eco-frozen).

[frozen]
start = "build/flow/final/patch_evaluator.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO changes only the cells of the changed cones, new registers and their scan hops; every exception below is listed under its reason"
except = [
    # Cells of the old cones that no changed point reads any more, and registers that the patched RTL no longer has, are removed; a removed register also leaves its clock leaf.
    "_063021_",
    "_063022_",
    "_063023_",
    "_063024_",
    "_063025_",
    "_063026_",
    "_063058_",
    "_063059_",
    "_063060_",
    "_063061_",
    "_063062_",
    "_063653_",
    "_063654_",
    "_063655_",
    "_063656_",
    "_063657_",
    "_064116_",
    "_064117_",
    "_064118_",
    "_064119_",
    "_064120_",
    "_064121_",
    "_064122_",
    "_066028_",
    "_066035_",
    "_066036_",
    "_066037_",
    "_066038_",
    "_066039_",
    "_066040_",
    "_066041_",
    "_066042_",
    "_066057_",
    "_066058_",
    "_066059_",
    "_066060_",
    "_066061_",
    "_066076_",
    "_066467_",
    "_068794_",
    "_068795_",
    "_068796_",
    "_068797_",
    "_068798_",
    "_068799_",
    "_068813_",
    "_069134_",
    "_069182_",
    "_069183_",
    "_069184_",
    "_069185_",
    "_069186_",
    "_069187_",
    "_069191_",
    "_069192_",
    "_069193_",
    "_069194_",
    "_069195_",
    "_069196_",
    "_069226_",
    "_069256_",
    "_069257_",
    "_069258_",
    "_069259_",
    "_069260_",
    "_069261_",
    "_069262_",
    "_069263_",
    "_069264_",
    "_069266_",
    "_069267_",
    "_069268_",
    "_069269_",
    "_069270_",
    "_069271_",
    "_069272_",
    "_069273_",
    "_069365_",
    "_069366_",
    "_069367_",
    "_069368_",
    "_069370_",
    "_069371_",
    "_069373_",
    "_069376_",
    "_069380_",
    "_069483_",
    "_069484_",
    "_069485_",
    "_069486_",
    "_069487_",
    "_069488_",
    "_069489_",
    "_069490_",
    "_070374_",
    "_070375_",
    "_070376_",
    "_070377_",
    "_070395_",
    "_070396_",
    "_070397_",
    "_070398_",
    "_070399_",
    "_070400_",
    "_070655_",
    "_070656_",
    "_070657_",
    "_070658_",
    "_070659_",
    "_070660_",
    "_070661_",
    "_070663_",
    "_070664_",
    "_070665_",
    "_070666_",
    "_070667_",
    "_070668_",
    "_070669_",
    "_070670_",
    "_070671_",
    "_070672_",
    "_070673_",
    "_070674_",
    "_070675_",
    "_070676_",
    "_070677_",
    "_070678_",
    "_071214_",
    "_072573_",
    "_072928_",
    "_072995_",
    "_073624_",
    "_074291_",
    "_076425_",
    "_076426_",
    "_080089_",
    "_080090_",
    "_080091_",
    "_080092_",
    "_080093_",
    "_080094_",
    "_080301_",
    "_080302_",
    "_080303_",
    "_080304_",
    "_080305_",
    "_080306_",
    "_080307_",
    "_080308_",
    "_080309_",
    "_080310_",
    "_080311_",
    "_080312_",
    "_080313_",
    "_080314_",
    "_080315_",
    "_080316_",
    "_080317_",
    "_080318_",
    "_080319_",
    "_080320_",
    "_080321_",
    "_080322_",
    "_080323_",
    "_080325_",
    "_080495_",
    "_091614_",
    "_091615_",
    "_091616_",
    "_091617_",
    "_091618_",
    "_091916_",
    "_091917_",
    "_091920_",
    "_097241_",
    "_097242_",
    "_097243_",
    "_097246_",
    "_097247_",
    "_098066_",
    "_098067_",
    "_099289_",
    "_099290_",
    "_099291_",
    "_099292_",
    "_099293_",
    "_099294_",
    "_099988_",
    "_099989_",
    "_099990_",
    "_100622_",
    "_100623_",
    "_100624_",
    "_100625_",
    "_100626_",
    "_100688_",
    "_100689_",
    "_100690_",
    "_100691_",
    "_100692_",
    "_100701_",
    "_100702_",
    "_100703_",
    "_100704_",
    "_100705_",
    "_100729_",
    "_100730_",
    "_100731_",
    "_100732_",
    "_100733_",
    "_100734_",
    "_100735_",
    "_100736_",
    "_100766_",
    "_100767_",
    "_100768_",
    "_100769_",
    "_100770_",
    "_100771_",
    "_100990_",
    "_100991_",
    "_100992_",
    "_100993_",
    "_100994_",
    "_100995_",
    "_100996_",
    "_100997_",
    "_100998_",
    "_100999_",
    "_101000_",
    "_101001_",
    "_101253_",
    "_101254_",
    "_101255_",
    "_101256_",
    "_101257_",
    "_101258_",
    "_101259_",
    "_101260_",
    "_101261_",
    "_101262_",
    "_101263_",
    "_101360_",
    "_101361_",
    "_101362_",
    "_101363_",
    "_101364_",
    "_101383_",
    "_101384_",
    "_101385_",
    "_101386_",
    "_101387_",
    "_101388_",
    "_101389_",
    "_101390_",
    "_101391_",
    "_101392_",
    "_101393_",
    "_101463_",
    "_101464_",
    "_101465_",
    "_101466_",
    "_101467_",
    "_101468_",
    "_101469_",
    "_101470_",
    "_101471_",
    "_101494_",
    "_101495_",
    "_101496_",
    "_101497_",
    "_101558_",
    "_101559_",
    "_101560_",
    "_101561_",
    "_101562_",
    "_101565_",
    "_101566_",
    "_101567_",
    "_101568_",
    "_101569_",
    "_101570_",
    "_101573_",
    "_101574_",
    "_101575_",
    "_101576_",
    "_101577_",
    "_101578_",
    "_101589_",
    "_101590_",
    "_101591_",
    "_101592_",
    "_101593_",
    "_101596_",
    "_101597_",
    "_101598_",
    "_101599_",
    "_101600_",
    "_101601_",
    "_101602_",
    "_101603_",
    "_101604_",
    "_101605_",
    "_101608_",
    "_101609_",
    "_101610_",
    "_101611_",
    "_101612_",
    "_101613_",
    "_101614_",
    "_101615_",
    "_101616_",
    "_101617_",
    "_101618_",
    "_101619_",
    "_101620_",
    "_101621_",
    "_101730_",
    "_101731_",
    "_101732_",
    "_101733_",
    "_101734_",
    "_101735_",
    "_101736_",
    "_101737_",
    "_101738_",
    "_101739_",
    "_101740_",
    "_101741_",
    "_101742_",
    "_101743_",
    "_101744_",
    "_101753_",
    "_101754_",
    "_101755_",
    "_101756_",
    "_101757_",
    "_101758_",
    "_101759_",
    "_101760_",
    "_101761_",
    "_101762_",
    "_101763_",
    "_101764_",
    "_101765_",
    "_101766_",
    "_101767_",
    "_101768_",
    "_101769_",
    "_101799_",
    "_101800_",
    "_101801_",
    "_101802_",
    "_101803_",
    "_101804_",
    "_101812_",
    "_101813_",
    "_101814_",
    "_101815_",
    "_101816_",
    "_101831_",
    "_101832_",
    "_101833_",
    "_101834_",
    "_101835_",
    "_101866_",
    "_101867_",
    "_101868_",
    "_101869_",
    "_101870_",
    "_101871_",
    "_101875_",
    "_101876_",
    "_101877_",
    "_101878_",
    "_101879_",
    "_101880_",
    "_101889_",
    "_101890_",
    "_101891_",
    "_101892_",
    "_101893_",
    "_101894_",
    "_101895_",
    "_101896_",
    "_101897_",
    "_101898_",
    "_101899_",
    "_101900_",
    "_101901_",
    "_101902_",
    "_101903_",
    "_101904_",
    "_101905_",
    "_101906_",
    "_101907_",
    "_101908_",
    "_101909_",
    "_101910_",
    "_101911_",
    "_101912_",
    "_101913_",
    "_101914_",
    "rebuffer3749",
    "rebuffer3750",
    "rebuffer4448",
    "rebuffer4482",
    "rebuffer5859",
    "remap6196",
    "remap6264",
    "remap6302",
    "remap6313",
    "remap6314",
    "remap6315",
    "remap6342",
    "remap6343",
    "remap6351",
    "remap6352",
    "remap6362",
    "remap6363",
    "remap6415",
    "remap6546",
    "remap6547",
    "remap6568",
    "remap6569",
    "remap6570",
    "remap6571",
    "remap6584",
    "remap6739",
    # New registers hang on new leaves of their clock, at the depth of the old ones.
    "u_evaluator.fetch_order\\[0\\]$_DFF_P_",
    "u_evaluator.fetch_order\\[1\\]$_DFF_P_",
    "u_evaluator.fetch_order\\[2\\]$_DFF_P_",
    "u_evaluator.fetch_order\\[3\\]$_DFF_P_",
    "u_evaluator.u_sequencer.program_order\\[0\\]$_DFFE_PP_",
    "u_evaluator.u_sequencer.program_order\\[1\\]$_DFFE_PP_",
    "u_evaluator.u_sequencer.program_order\\[2\\]$_DFFE_PP_",
    "u_evaluator.u_sequencer.program_order\\[3\\]$_DFFE_PP_",
    "u_evaluator.u_setup.compare\\[0\\]$_DFF_P_",
    "u_evaluator.u_setup.compare\\[10\\]$_DFF_P_",
    "u_evaluator.u_setup.compare\\[11\\]$_DFF_P_",
    "u_evaluator.u_setup.compare\\[12\\]$_DFF_P_",
    "u_evaluator.u_setup.compare\\[13\\]$_DFF_P_",
    "u_evaluator.u_setup.compare\\[14\\]$_DFF_P_",
    "u_evaluator.u_setup.compare\\[1\\]$_DFF_P_",
    "u_evaluator.u_setup.compare\\[2\\]$_DFF_P_",
    "u_evaluator.u_setup.compare\\[3\\]$_DFF_P_",
    "u_evaluator.u_setup.compare\\[4\\]$_DFF_P_",
    "u_evaluator.u_setup.compare\\[5\\]$_DFF_P_",
    "u_evaluator.u_setup.compare\\[6\\]$_DFF_P_",
    "u_evaluator.u_setup.compare\\[7\\]$_DFF_P_",
    "u_evaluator.u_setup.compare\\[8\\]$_DFF_P_",
    "u_evaluator.u_setup.compare\\[9\\]$_DFF_P_",
    "u_evaluator.u_setup.corner_after\\[0\\]$_DFFE_PP_",
    "u_evaluator.u_setup.corner_after\\[1\\]$_DFFE_PP_",
    "u_evaluator.u_setup.corner_after\\[2\\]$_DFFE_PP_",
    "u_evaluator.u_setup.corner_after\\[3\\]$_DFFE_PP_",
    "u_evaluator.u_setup.corner_equal\\[0\\]$_DFFE_PP_",
    "u_evaluator.u_setup.corner_equal\\[1\\]$_DFFE_PP_",
    "u_evaluator.u_setup.corner_equal\\[2\\]$_DFFE_PP_",
    "u_evaluator.u_setup.corner_equal\\[3\\]$_DFFE_PP_",
    "u_evaluator.u_setup.corner_order\\[0\\]$_DFF_P_",
    "u_evaluator.u_setup.corner_order\\[1\\]$_DFF_P_",
    "u_evaluator.u_setup.corner_order\\[2\\]$_DFF_P_",
    "u_evaluator.u_setup.corner_order\\[3\\]$_DFF_P_",
    "u_evaluator.u_setup.edge_flip\\[0\\]$_DFF_P_",
    "u_evaluator.u_setup.edge_flip\\[1\\]$_DFF_P_",
    "u_evaluator.u_setup.edge_flip\\[2\\]$_DFF_P_",
    "u_evaluator.u_setup.edge_flip\\[3\\]$_DFF_P_",
    "u_evaluator.u_setup.inner_after\\[0\\]$_DFFE_PP_",
    "u_evaluator.u_setup.inner_after\\[1\\]$_DFFE_PP_",
    "u_evaluator.u_setup.inner_after\\[2\\]$_DFFE_PP_",
    "u_evaluator.u_setup.inner_after\\[3\\]$_DFFE_PP_",
    "u_evaluator.u_setup.key_comparing$_DFFE_PP_",
    "u_evaluator.u_setup.key_step$_DFFE_PP_",
    "u_walker.operand_mirror_u$_DFFE_PP_",
    "u_walker.operand_mirror_v$_DFFE_PP_",
    "u_walker.product_round_u$_DFFE_PP_",
    "u_walker.product_round_v$_DFFE_PP_",
    # New leaf buffers and branches of the clock tree clock the new registers.
    "eco_clock_branch_1",
    "eco_clock_branch_2",
    "eco_clock_buffer_1",
    "eco_clock_buffer_10",
    "eco_clock_buffer_11",
    "eco_clock_buffer_12",
    "eco_clock_buffer_13",
    "eco_clock_buffer_14",
    "eco_clock_buffer_2",
    "eco_clock_buffer_3",
    "eco_clock_buffer_4",
    "eco_clock_buffer_5",
    "eco_clock_buffer_6",
    "eco_clock_buffer_7",
    "eco_clock_buffer_8",
    "eco_clock_buffer_9",
]
